"""Signal nets left without wires in a routed database.

Usage: openroad -python -exit scripts/check_unrouted.py DATABASE.odb [--perturb]

The detailed router counts an open net as no violation: it routes only the
nets that have guides, and reports 0 violations with the others left bare.
Every signal or clock net with two or more connections must have a wire.
Exits 1 and lists the first nets when any has none. --perturb removes the
wire of the first routed net in memory first, so the check must then fail.
"""
import sys

import odb


def main():
    args = sys.argv[1:]
    perturb = "--perturb" in args
    args = [arg for arg in args if arg != "--perturb"]
    if len(args) != 1:
        sys.exit(__doc__)
    sys.argv[1:] = args
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None:
        sys.exit(f"check_unrouted: FAIL, no design in {sys.argv[1]}")
    block = chip.getBlock()
    if perturb:
        for net in block.getNets():
            if not net.isSpecial() and net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
                print(f"check_unrouted: perturbed, the wire of {net.getName()} removed")
                break

    checked = 0
    bare = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        checked += 1
        if net.getWire() is None:
            bare.append(net.getName())

    if checked == 0:
        sys.exit(f"check_unrouted: FAIL, no signal nets in {sys.argv[1]}")
    if bare:
        print(f"check_unrouted: FAIL, {len(bare)} of {checked} nets without wires in {sys.argv[1]}: "
              + " ".join(bare[:10]))
        sys.exit(1)
    print(f"check_unrouted: PASS, {checked} nets, each with a wire, in {sys.argv[1]}")


main()
