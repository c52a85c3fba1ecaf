"""Hold buffers of a top database, by what each chain of them feeds.

Usage: openroad -python -exit scripts/top_hold_account.py DATABASE.odb [STAGE=EARLIER.odb ...]

repair_timing names each hold buffer holdN inside the hierarchy of the load
that it was inserted for, so the buffers are the instances whose name ends in
holdN, at the top level or below a module. Each chain of them is walked
forward to the first cell that is not one, and backward to its driver:

  scan         a flop's SI pin
  port_input   a flop or other cell fed from an input port
  register     a flop's D pin or other data pin, fed from a cell
  partition    a qr_engine partition's pin
  port_output  an output port
  logic        other logic

Earlier databases of the same run, oldest first, give each buffer the stage
that first holds it (e.g. tree=4_1_cts.odb global_route=5_1_grt.odb); a buffer
in none of them counts in 'last'. Release 1.0's tree database (run clean12):
5,835 hold buffers, 5,262 of them at the top level, the figure that this
script gave while it counted only top-level names; its final database 5,956.
"""
import collections
import re
import sys

import odb

HOLD = re.compile(r"(^|/)hold[0-9]+$")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        sys.exit(f"top_hold_account: FAIL, no design in {path}")
    return chip.getBlock()


def is_hold(inst):
    return HOLD.search(inst.getName()) is not None


def loads(inst):
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        found += [load for load in net.getITerms() if load.isInputSignal()]
        found += list(net.getBTerms())
    return found


def driver(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None:
            continue
        if net.getBTerms():
            return "port"
        for source in net.getITerms():
            if source.isOutputSignal():
                return source.getInst()
    return None


def end_of_chain(inst):
    seen = set()
    while inst.getName() not in seen:
        seen.add(inst.getName())
        sinks = loads(inst)
        further = [s for s in sinks if isinstance(s, odb.dbITerm) and is_hold(s.getInst())]
        if not further:
            return sinks[0] if sinks else None
        inst = further[0].getInst()
    return None


def head_of_chain(inst):
    seen = set()
    while inst.getName() not in seen:
        seen.add(inst.getName())
        source = driver(inst)
        if not isinstance(source, odb.dbInst) or not is_hold(source):
            return source
        inst = source
    return None


def classify(inst):
    sink = end_of_chain(inst)
    source = head_of_chain(inst)
    if sink is None:
        return "unconnected"
    if isinstance(sink, odb.dbBTerm):
        return "port_output"
    master = sink.getInst().getMaster()
    if master.isBlock() and master.getName() == "qr_engine":
        return "partition"
    if sink.getMTerm().getName() == "SI":
        return "scan"
    if source == "port":
        return "port_input"
    if master.isSequential():
        return "register"
    return "logic"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    block = read_block(sys.argv[1])
    hold = [inst for inst in block.getInsts() if is_hold(inst)]
    if not hold:
        sys.exit("top_hold_account: FAIL, no hold buffers found")

    stage_of = {}
    stages = []
    for argument in sys.argv[2:]:
        stage, _, path = argument.partition("=")
        if not path:
            sys.exit(f"top_hold_account: FAIL, '{argument}' is not STAGE=DATABASE")
        stages.append(stage)
        for inst in read_block(path).getInsts():
            if is_hold(inst):
                stage_of.setdefault(inst.getName(), stage)
    stages.append("last")

    table = collections.Counter()
    for inst in hold:
        table[(classify(inst), stage_of.get(inst.getName(), "last"))] += 1

    top_level = sum(1 for inst in hold if "/" not in inst.getName())
    print(f"hold buffers {len(hold)} ({top_level} at the top level) in {sys.argv[1]}")
    classes = sorted({c for c, _ in table}, key=lambda c: -sum(v for (k, _), v in table.items() if k == c))
    print(f"{'class':<14}" + "".join(f"{s:>14}" for s in stages) + f"{'all':>8}")
    for name in classes:
        row = [table[(name, s)] for s in stages]
        print(f"{name:<14}" + "".join(f"{n:>14}" for n in row) + f"{sum(row):>8}")
    totals = [sum(v for (_, s), v in table.items() if s == stage) for stage in stages]
    print(f"{'all':<14}" + "".join(f"{n:>14}" for n in totals) + f"{len(hold):>8}")


main()
