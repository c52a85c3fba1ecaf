"""gre_top's scan chains, traced from each scan_in port to a scan_out port.

Usage: openroad -python -exit scripts/check_top_scan.py DATABASE.odb (--partition PARTITION.odb | --partition-chain N)
       [--perturb mix|sync|balance|break|lockup|lockup-clock|lockup-extra]
With --partition the partition's own chains are traced in its database; --partition-chain takes both as N
flops without tracing them. With --perturb, a broken copy (in memory only) must fail the same checks.

Clock branches: a chain keeps to one clk_core branch at a time, and each change of branch has one lockup
latch clocked by the branch that the chain leaves. Once the tree is built, a sink's branch is the tap above
it (clk_tap_* for a late-tap group, clk_early_* for a spine's partitions). Before it, a sink is still on
clk_core, and its branch is the one that flow/gre_top/clock_trunk.tcl will give it: the group that the scan
stitch recorded on the instance (property clock_branch; a partition's name for a latch clocked with that
partition), else the group by place, here derived again from the partitions' placement.
"""
import argparse
import math
import re
import sys

import odb

CHAINS = 16
BALANCE_MAX = 0.10
BUFFER = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^DLLx\d+_")

parser = argparse.ArgumentParser()
parser.add_argument("database")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--partition")
source.add_argument("--partition-chain", type=int)
parser.add_argument("--perturb", choices=["mix", "sync", "balance", "break", "lockup", "lockup-clock", "lockup-extra"])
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


def is_lockup(inst):
    return LOCKUP.match(inst.getMaster().getName()) is not None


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
    """Scan-path loads of a net, through buffers and inverters: (kind, object, entry pin); a lockup latch is
    an element of its own, which trace follows from D to Q."""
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
        elif is_lockup(inst) and pin == "D":
            found.append(("latch", inst, iterm))
    return found


def flop_output(inst):
    return inst.findITerm("QN") or inst.findITerm("Q")


def element_name(element):
    kind, object_ = element[0], element[1]
    return object_.getInst().getName() if kind == "partition" else object_.getName()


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
            names = [element_name(element) for element in found]
            where = elements[-1][1].getName() if elements and elements[-1][0] in ("flop", "latch") else port_name
            return elements, f"{len(found)} scan loads after {where} {names[:4]}", wire
        kind, element, entry = found[0]
        pin = element.findITerm("SI") if kind == "flop" else element.findITerm("D") if kind == "latch" else element
        (x0, y0), (x1, y1) = middle(output), middle(pin)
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
        elif kind == "latch":
            output = element.findITerm("Q")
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
        length = sum(1 for element in elements if element[0] == "flop")
        latches = len(elements) - length
        check("partition", end == f"scan_out[{chain}]" and domains == {"clk_core"},
              f"qr_engine chain {chain}: {length} flops and {latches} lockup latches to {end}, "
              f"clocks {sorted(map(str, domains))}")
        partition_chains[f"scan_in[{chain}]"] = (end, length)
    total = sum(length for _, length in partition_chains.values())
    check("partition", total == flops, f"qr_engine: {total} of {flops} scan flops on its chains")
else:
    partition_chains = {f"scan_in[{chain}]": (f"scan_out[{chain}]", arguments.partition_chain) for chain in (0, 1)}
    print(f"{'partition':<10} {'':<4} qr_engine chains taken as {arguments.partition_chain} flops each, not traced")


def partition_exit(iterm):
    return partition_chains.get(iterm.getMTerm().getName(), ("none", 0))[0]


block = load(arguments.database)
dbu = block.getDbUnitsPerMicron()

# Clock branches of clk_core: each spine's partitions on an early tap, the top's registers on late taps
SPINES = (("A", "u_qr_0", "u_qr_1"), ("B", "u_qr_2", "u_qr_3"), ("C", "u_qr_4", "u_qr_5"), ("D", "u_qr_6", "u_qr_7"))
partition_spine = {name: spine for spine, *pair in SPINES for name in pair}


def plan_geometry():
    """Spine columns, the cross channel's south edge, the north row and the hub's west edge (um), as
    flow/gre_top/plan.tcl lays them out: spine D lies over spine A, and the partitions stand at the core's edge."""
    box = {name: block.findInst(name).getBBox() for name in partition_spine}
    spines = [(spine, box[left].xMax() / dbu, box[right].xMin() / dbu) for spine, left, right in SPINES]
    cross_y0 = math.ceil(box["u_qr_0"].yMax() / dbu / 2.16 - 1e-6) * 2.16
    return spines, cross_y0, box["u_qr_6"].yMin() / dbu, box["u_qr_7"].xMax() / dbu


def place_group(x, y):
    """Late-tap group of a register's clock pin by place, the rule of flow/gre_top/clock_groups.tcl."""
    spines, cross_y0, north_y, hub_x0 = geometry
    middle_x = {name: (x0 + x1) / 2 for name, x0, x1 in spines}
    group = None
    for name, x0, x1 in spines:
        south = name != "D" and y < cross_y0
        north = name == "D" and y > north_y and x < hub_x0
        if x0 - 1.0 <= x <= x1 + 1.0 and (south or north):
            group = name
    if group is None:
        group = ("west" if x < (middle_x["A"] + middle_x["B"]) / 2
                 else "centre" if x < (middle_x["B"] + middle_x["C"]) / 2 else "east")
    return group


def stitched(inst):
    found = odb.dbStringProperty.find(inst, "clock_branch")
    return found.getValue() if found is not None else None


def clock_root(iterm):
    """The tap above a clock pin (clk_tap_*, clk_early_*), or the port that it comes from before the tree."""
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return "port", ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return "none", f"{len(drivers)} drivers"
        inst = drivers[0].getInst()
        if inst.getName().startswith(("clk_tap_", "clk_early_")):
            return "tap", inst.getName()
        if not is_buffer(inst):
            return "none", f"{inst.getName()} ({inst.getMaster().getName()})"
        net = signal_iterms(inst, False)[0].getNet()
    return "none", "no net"


branches = {}


def branch(element):
    """Clock branch of a chain element, named by its tap: the tap that it hangs on once the tree is built,
    else the one that clock_trunk.tcl will give it."""
    kind, object_ = element[0], element[1]
    inst = object_.getInst() if kind == "partition" else object_
    if inst.getId() not in branches:
        iterm = inst.findITerm("clk_core" if kind == "partition" else "CLK")
        how, root = clock_root(iterm)
        if how != "port" or root != "clk_core":
            name = root
        elif kind == "partition":
            name = f"clk_early_{partition_spine[inst.getName()].lower()}"
        elif stitched(inst) in partition_spine:
            name = f"clk_early_{partition_spine[stitched(inst)].lower()}"
        elif stitched(inst) is not None:
            name = f"clk_tap_{stitched(inst).lower()}"
        else:
            _, x, y = iterm.getAvgXY()
            name = f"clk_tap_{place_group(x / dbu, y / dbu).lower()}"
        branches[inst.getId()] = name
    return branches[inst.getId()]


geometry = plan_geometry()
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
elif arguments.perturb in ("lockup", "lockup-clock"):
    chain, index = next((chain, index) for chain, (elements, _, _) in enumerate(chains)
                        for index, element in enumerate(elements) if element[0] == "latch")
    latch, after = chains[chain][0][index], chains[chain][0][index + 1]
    if arguments.perturb == "lockup":
        print(f"Perturbed: lockup latch {latch[1].getName()} on chain {chain} taken out of the chain")
        reconnect(after[2], entry_net(latch))
        latch[2].disconnect()
    elif clock_root(latch[1].findITerm("CLK"))[0] == "port":
        capture = stitched(after[1]) or place_group(*(value / dbu for value in after[1].findITerm("CLK").getAvgXY()[1:]))
        print(f"Perturbed: lockup latch {latch[1].getName()} on chain {chain} stitched on {capture}, the capturing side")
        odb.dbStringProperty.find(latch[1], "clock_branch").setValue(capture)
    else:
        print(f"Perturbed: lockup latch {latch[1].getName()} on chain {chain} clocked from the capturing side")
        reconnect(latch[1].findITerm("CLK"), after[1].findITerm("CLK").getNet())
elif arguments.perturb == "lockup-extra":
    elements = chains[0][0]
    index = next(index for index in range(len(elements) - 1) if elements[index][0] == elements[index + 1][0] == "flop"
                 and branch(elements[index]) == branch(elements[index + 1]))
    launch, capture = elements[index], elements[index + 1]
    latch = odb.dbInst.create(block, block.getDataBase().findMaster("DLLx1_ASAP7_75t_L"), "perturb_lockup")
    latch.findITerm("CLK").connect(launch[1].findITerm("CLK").getNet())
    latch.findITerm("D").connect(entry_net(capture))
    reconnect(capture[2], odb.dbNet.create(block, "perturb_lockup_q"))
    latch.findITerm("Q").connect(capture[2].getNet())
    if stitched(launch[1]) is not None:
        odb.dbStringProperty.create(latch, "clock_branch", stitched(launch[1]))
    print(f"Perturbed: lockup latch added between {launch[1].getName()} and {capture[1].getName()} on chain 0, one branch")
if arguments.perturb:
    branches.clear()
    chains = [trace(block, f"scan_in[{chain}]", partition_exit) for chain in range(CHAINS + 1)]

# Synchronizer stages: the first stage's output reaches the second stage's D
following = {}
for modinst in block.getModInsts():
    if not modinst.getMaster().getName().startswith("sync_2ff"):
        continue
    prefix = modinst.getHierarchicalName() + "/"
    stages = [inst for inst in block.getInsts() if is_scan_flop(inst) and inst.getName().startswith(prefix)]
    if len(stages) != 2:
        check("sync", False, f"{prefix} holds {len(stages)} scan flops, expected 2")
        continue
    for first, second in (stages, stages[::-1]):
        functional = [iterm for iterm in flop_output(first).getNet().getITerms() if iterm.getMTerm().getName() != "SI"]
        loads = {iterm.getInst().getId() for iterm in functional}
        for iterm in functional:
            for output in signal_iterms(iterm.getInst(), True):
                if output.getNet() is not None and not is_scan_flop(iterm.getInst()):
                    loads |= {other.getInst().getId() for other in output.getNet().getITerms()
                              if other.getMTerm().getName() != "SI"}
        if second.getId() in loads:
            following[first.getName()] = second.getName()
            break
check("sync", len(following) > 0, f"{len(following)} synchronizers found by their sync_2ff hierarchy")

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
    latches = [element[1] for element in elements if element[0] == "latch"]
    for inst in latches:
        on_chain.setdefault(inst.getName(), []).append(chain)
    domains = {source_port(inst.findITerm("CLK"), True) for inst in flops + latches}
    domains |= {source_port(iterm.getInst().findITerm("clk_core")) for iterm in partitions}
    expected_domain = "clk_core" if chain < CHAINS else "clk_fab"
    check("domain", domains <= {expected_domain}, f"chain {chain}: clocks {sorted(map(str, domains))}")
    for index, element in enumerate(elements):
        if element[0] == "flop" and element[1].getName() in following:
            after = element_name(elements[index + 1]) if index + 1 < len(elements) else "the port"
            check("sync", after == following[element[1].getName()],
                  f"chain {chain}: first stage {element[1].getName()} followed by {after}")

    # One branch at a time: a lockup latch at each change, clocked by the branch left, and none within a branch
    problems = []
    sequence = []
    held, waiting = None, []
    for element in elements:
        if element[0] == "latch":
            waiting.append(element)
            continue
        names = [latch[1].getName() for latch in waiting]
        if held is None:
            if waiting:
                problems.append(f"{names} ahead of the first flop")
        elif branch(held) == branch(element):
            if waiting:
                problems.append(f"{names} within {branch(element)}, after {element_name(held)}")
        elif len(waiting) != 1:
            problems.append(f"{len(waiting)} lockup latches from {branch(held)} to {branch(element)}, "
                            f"after {element_name(held)}")
        elif branch(waiting[0]) != branch(held):
            problems.append(f"{names[0]} on {branch(waiting[0])}, not on {branch(held)} that the chain leaves")
        if held is None or branch(held) != branch(element):
            sequence.append([branch(element), 0, names])
        sequence[-1][1] += (partition_chains.get(element[1].getMTerm().getName(), ("", 0))[1]
                            if element[0] == "partition" else 1)
        held, waiting = element, []
    if waiting:
        problems.append(f"{[latch[1].getName() for latch in waiting]} after the last flop")
    changes = max(len(sequence) - 1, 0)
    check("lockup", not problems, f"chain {chain}: {changes} branch changes, {len(latches)} lockup latches"
          + (f": {'; '.join(problems[:2])}" if problems else ""))
    print(f"{'branches':<10} {'':<4} chain {chain}: " + " > ".join(
        (f"[{names[0]}] " if names else "") + f"{name} {count}" for name, count, names in sequence))
    print(f"{'length':<10} {'':<4} chain {chain}: {length} flops ({inside} in partitions, {len(flops)} top), "
          f"{wire / dbu:.1f} um of shift wire")
    if chain < CHAINS:
        core_lengths.append(length)

# Every top flop on exactly one chain, and every scan enable from scan_en
scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
lockups = [inst for inst in block.getInsts() if is_lockup(inst)]
plain = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not is_scan_flop(inst)
         and not is_lockup(inst)]
off = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
twice = [name for name, found in on_chain.items() if len(found) > 1]
check("coverage", not plain, f"{len(plain)} flops without scan {plain[:3]}")
loose = [inst.getName() for inst in lockups if inst.getName() not in on_chain]
check("lockup", not loose, f"{len(lockups) - len(loose)} of {len(lockups)} lockup latches on a chain {loose[:3]}")

# Before the tree, how many stitched registers now stand in another group's area: the tree follows the stitch
if any(is_scan_flop(iterm.getInst()) for iterm in block.findNet("clk_core").getITerms()):
    recorded = [inst for inst in scan_flops if stitched(inst) is not None]
    moved = [inst for inst in recorded
             if place_group(*(value / dbu for value in inst.findITerm("CLK").getAvgXY()[1:])) != stitched(inst)]
    print(f"{'groups':<10} {'':<4} {len(recorded)} top flops carry a stitched group; {len(moved)} now stand in "
          f"another group's area {[inst.getName() for inst in moved[:3]]}")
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
