"""gre_top's scan chains, traced from each scan_in port to a scan_out port.

Usage: openroad -python -exit scripts/check_top_scan.py DATABASE.odb (--partition PARTITION.odb | --partition-chain N)
       [--perturb mix|sync|balance|break]
With --partition the partition's own chains are traced in its database; --partition-chain takes both as N
flops without tracing them. With --perturb, a broken copy (in memory only) must fail the same checks.
"""
import argparse
import re
import sys

import odb

CHAINS = 16
BALANCE_MAX = 0.10
BUFFER = re.compile(r"^(BUF|INV|HB)")

parser = argparse.ArgumentParser()
parser.add_argument("database")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--partition")
source.add_argument("--partition-chain", type=int)
parser.add_argument("--perturb", choices=["mix", "sync", "balance", "break"])
arguments = parser.parse_args()
failures = []


def check(name, ok, detail):
    print(f"{name:<10} {'ok' if ok else 'FAIL':<4} {detail}")
    if not ok:
        failures.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SI") is not None


def signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() == "SIGNAL" and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def is_buffer(inst):
    master = inst.getMaster()
    return (not master.isBlock() and not master.isSequential() and BUFFER.match(master.getName()) is not None
            and len(signal_iterms(inst, False)) == 1 and len(signal_iterms(inst, True)) == 1)


def source_port(iterm, through_clock_gates=False):
    """Walk back from an input pin through buffers, inverters and clock gates to a port's name."""
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        clock = inst.findITerm("CLK")
        if through_clock_gates and clock is not None and not is_scan_flop(inst) and not inst.getMaster().isBlock():
            net = clock.getNet()
        elif is_buffer(inst):
            net = signal_iterms(inst, False)[0].getNet()
        else:
            return None
    return None


def successors(net, seen=None):
    """Scan-path loads of a net, through buffers and inverters: (kind, object, entry pin)."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm, bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append(("flop", inst, iterm))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("partition", iterm, iterm))
        elif is_buffer(inst):
            for kind, element, _ in successors(signal_iterms(inst, True)[0].getNet(), seen):
                found.append((kind, element, iterm))
    return found


def flop_output(inst):
    return inst.findITerm("QN") or inst.findITerm("Q")


def middle(object_):
    box = object_.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def trace(block, port_name, partition_exit):
    """One chain from its scan_in port: elements (kind, object, entry pin), the end port's name or an error,
    and its shift wire in dbu (straight distances from each output pin to the next input)."""
    start = block.findBTerm(port_name)
    net = start.getNet() if start is not None else None
    output = start
    elements = []
    wire = 0
    seen = set()
    while True:
        found = successors(net)
        if len(found) != 1:
            names = [element.getName() if kind != "partition" else element.getInst().getName() for kind, element, _ in found]
            where = elements[-1][1].getName() if elements and elements[-1][0] == "flop" else port_name
            return elements, f"{len(found)} scan loads after {where} {names[:4]}", wire
        kind, element, entry = found[0]
        (x0, y0), (x1, y1) = middle(output), middle(element if kind != "flop" else element.findITerm("SI"))
        wire += abs(x1 - x0) + abs(y1 - y0)
        if kind == "port":
            return elements, element.getName(), wire
        key = (kind, element.getId())
        if key in seen:
            return elements, "a loop", wire
        seen.add(key)
        elements.append((kind, element, entry))
        if kind == "flop":
            output = flop_output(element)
        else:
            output = element.getInst().findITerm(partition_exit(element))
        net = output.getNet() if output is not None else None


# Partition chains: traced in the partition's own database, or taken as given
if arguments.partition:
    partition_block = load(arguments.partition)
    partition_chains = {}
    for chain in (0, 1):
        elements, end, _ = trace(partition_block, f"scan_in[{chain}]", lambda element: None)
        domains = {source_port(element.findITerm("CLK"), True) for kind, element, _ in elements}
        flops = sum(1 for inst in partition_block.getInsts() if is_scan_flop(inst))
        check("partition", end == f"scan_out[{chain}]" and domains == {"clk_core"},
              f"qr_engine chain {chain}: {len(elements)} flops to {end}, clocks {sorted(map(str, domains))}")
        partition_chains[f"scan_in[{chain}]"] = (end, len(elements))
    total = sum(length for _, length in partition_chains.values())
    check("partition", total == flops, f"qr_engine: {total} of {flops} scan flops on its chains")
else:
    partition_chains = {f"scan_in[{chain}]": (f"scan_out[{chain}]", arguments.partition_chain) for chain in (0, 1)}
    print(f"{'partition':<10} {'':<4} qr_engine chains taken as {arguments.partition_chain} flops each, not traced")


def partition_exit(iterm):
    return partition_chains.get(iterm.getMTerm().getName(), ("none", 0))[0]


block = load(arguments.database)
dbu = block.getDbUnitsPerMicron()
chains = [trace(block, f"scan_in[{chain}]", partition_exit) for chain in range(CHAINS + 1)]


def entry_net(element):
    return element[2].getNet()


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def top_flops(chain):
    return [element for element in chains[chain][0] if element[0] == "flop"]


# Broken copies in memory, each aimed at one rule
if arguments.perturb == "mix":
    fab = top_flops(16)[len(top_flops(16)) // 2]
    after_fab = chains[16][0][chains[16][0].index(fab) + 1]
    core = top_flops(0)[len(top_flops(0)) // 2]
    print(f"Perturbed: clk_fab flop {fab[1].getName()} moved from chain 16 into chain 0")
    reconnect(after_fab[2], entry_net(fab))
    reconnect(fab[2], entry_net(core))
    reconnect(core[2], flop_output(fab[1]).getNet())
elif arguments.perturb == "sync":
    elements = chains[16][0]
    first = next(index for index, element in enumerate(elements) if "_sync/" in element[1].getName())
    stage, second, last = elements[first], elements[first + 1], elements[-1]
    port = successors(flop_output(last[1]).getNet())[0]
    print(f"Perturbed: {stage[1].getName()} moved to the end of chain 16")
    reconnect(second[2], entry_net(stage))
    reconnect(stage[2], flop_output(last[1]).getNet())
    reconnect(port[2], flop_output(stage[1]).getNet())
elif arguments.perturb == "balance":
    moved = top_flops(4)[10:210]
    after = chains[4][0][chains[4][0].index(moved[-1]) + 1]
    last = chains[5][0][-1]
    port = successors(flop_output(last[1]).getNet())[0]
    print(f"Perturbed: {len(moved)} flops moved from chain 4 to the end of chain 5")
    reconnect(after[2], entry_net(moved[0]))
    reconnect(moved[0][2], flop_output(last[1]).getNet())
    reconnect(port[2], flop_output(moved[-1][1]).getNet())
elif arguments.perturb == "break":
    broken = top_flops(7)[len(top_flops(7)) // 2]
    print(f"Perturbed: scan input of {broken[1].getName()} on chain 7 left open")
    broken[2].disconnect()
if arguments.perturb:
    chains = [trace(block, f"scan_in[{chain}]", partition_exit) for chain in range(CHAINS + 1)]

# Synchronizer stages: the first stage's output reaches the second stage's D
following = {}
synchronizers = 0
for modinst in block.getModInsts():
    if not modinst.getMaster().getName().startswith("sync_2ff"):
        continue
    synchronizers += 1
    prefix = modinst.getHierarchicalName() + "/"
    stages = [inst for inst in block.getInsts() if is_scan_flop(inst) and inst.getName().startswith(prefix)]
    if len(stages) != 2:
        check("sync", False, f"{prefix} holds {len(stages)} scan flops, expected 2")
        continue
    for first, second in (stages, stages[::-1]):
        # The cells that the first stage's output reaches off the scan path,
        # through buffers and inverters (the hold repair of run clean15h put
        # u_fab_reset_sync/hold17631 between the stages) and through one other
        # combinational cell
        loads = set()
        frontier = [(flop_output(first).getNet(), 1)]
        seen = set()
        while frontier:
            net, logic = frontier.pop()
            if net is None or (net.getId(), logic) in seen:
                continue
            seen.add((net.getId(), logic))
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI":
                    continue
                inst = iterm.getInst()
                loads.add(inst.getId())
                if iterm.isOutputSignal() or is_scan_flop(inst) or inst.getMaster().isBlock() \
                        or inst.getMaster().isSequential():
                    continue
                left = logic if is_buffer(inst) else logic - 1
                if left < 0:
                    continue
                for output in signal_iterms(inst, True):
                    frontier.append((output.getNet(), left))
        if second.getId() in loads:
            following[first.getName()] = second.getName()
            break
# Every synchronizer's stages are found (the check found 3 of 7 on run
# clean15h's top before it followed buffers)
check("sync", synchronizers > 0 and len(following) == synchronizers,
      f"{len(following)} of {synchronizers} synchronizers found by their sync_2ff hierarchy")

# Each chain, port to port
core_lengths = []
on_chain = {}
for chain, (elements, end, wire) in enumerate(chains):
    flops = [element[1] for element in elements if element[0] == "flop"]
    partitions = [element[1] for element in elements if element[0] == "partition"]
    for inst in flops:
        on_chain.setdefault(inst.getName(), []).append(chain)
    inside = sum(partition_chains.get(iterm.getMTerm().getName(), ("", 0))[1] for iterm in partitions)
    length = len(flops) + inside
    entered = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in partitions]
    check("ends", end == f"scan_out[{chain}]", f"chain {chain}: scan_in[{chain}] to {end}")
    if chain < CHAINS:
        expected = f"u_qr_{chain // 2}/scan_in[{chain % 2}]"
        first_is_partition = bool(elements) and elements[0][0] == "partition"
        check("partition", entered == [expected] and first_is_partition,
              f"chain {chain}: enters {entered or 'no partition'}, expected {expected} first")
    else:
        check("partition", not entered, f"chain {chain}: enters {entered or 'no partition'}")
    domains = {source_port(inst.findITerm("CLK"), True) for inst in flops}
    domains |= {source_port(iterm.getInst().findITerm("clk_core")) for iterm in partitions}
    expected_domain = "clk_core" if chain < CHAINS else "clk_fab"
    check("domain", domains <= {expected_domain}, f"chain {chain}: clocks {sorted(map(str, domains))}")
    for index, inst in enumerate(flops):
        if inst.getName() in following:
            after = flops[index + 1].getName() if index + 1 < len(flops) else "the port"
            check("sync", after == following[inst.getName()],
                  f"chain {chain}: first stage {inst.getName()} followed by {after}")
    print(f"{'length':<10} {'':<4} chain {chain}: {length} flops ({inside} in partitions, {len(flops)} top), "
          f"{wire / dbu:.1f} um of shift wire")
    if chain < CHAINS:
        core_lengths.append(length)

# Every top flop on exactly one chain, and every scan enable from scan_en
scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not is_scan_flop(inst)]
off = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
twice = [name for name, found in on_chain.items() if len(found) > 1]
check("coverage", not plain, f"{len(plain)} flops without scan {plain[:3]}")
check("coverage", not off and not twice,
      f"{len(scan_flops) - len(off)} of {len(scan_flops)} top scan flops on a chain, {len(twice)} on two {off[:3]}")
enables = [inst.getName() for inst in scan_flops if source_port(inst.findITerm("SE")) != "scan_en"]
enables += [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.findITerm("scan_en") is not None
            and source_port(inst.findITerm("scan_en")) != "scan_en"]
check("enable", not enables, f"{len(enables)} scan enables not driven from scan_en {enables[:3]}")

# clk_core chains balanced within 10%; the clk_fab chain stands alone
spread = max(core_lengths) / min(core_lengths) - 1 if core_lengths and min(core_lengths) > 0 else float("inf")
check("balance", spread <= BALANCE_MAX,
      f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops, spread {100 * spread:.1f}% "
      f"(at most {100 * BALANCE_MAX:g}%)")
total_wire = sum(wire for _, _, wire in chains) / dbu
print(f"{'wire':<10} {'':<4} {total_wire:.1f} um of shift wire in all, as straight pin-to-pin distances")

print(f"check_top_scan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
sys.exit(1 if failures else 0)
