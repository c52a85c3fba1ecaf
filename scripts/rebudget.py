#!/usr/bin/env python3
"""Partition budget page from flat timing: rebudget.py --before DIR [--after DIR] ..."""

import argparse
import csv
import math
import re
import subprocess
import sys
import textwrap
import tkinter
import tomllib
from pathlib import Path

INSTANCES = [f"u_qr_{index}" for index in range(8)]


class InputError(Exception):
    pass


# Budgets from the partition's constraints

def read_text(spec):
    """A file, or REVISION:PATH from git."""
    if Path(spec).is_file():
        return Path(spec).read_text()
    if ":" in spec:
        revision, path = spec.split(":", 1)
        result = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True, text=True)
        if result.returncode == 0:
            return result.stdout
    raise InputError(f"no constraints at {spec}")


def read_budgets(spec):
    """Evaluate the SDC in a bare Tcl interpreter whose commands only record.

    Returns the clock period, the setup and hold uncertainty and, for each
    port pattern, its -max and -min delay.
    """
    tcl = tkinter.Tcl()
    tcl.eval("""
        set ::recorded {}
        proc get_ports {args} { return [list ports {*}[lindex $args end]] }
        proc get_clocks {args} { return [list clocks {*}[lindex $args end]] }
        proc all_inputs {args} { return {ports *} }
        proc all_outputs {args} { return {ports *} }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc source {args} {}
        proc record {kind args} { lappend ::recorded [list $kind $args] }
        foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
            proc $command {args} "record $command {*}\\$args"
        }
        proc unknown {args} {}
    """)
    try:
        tcl.eval(read_text(spec))
    except tkinter.TclError as error:
        raise InputError(f"{spec}: {error}")
    period = None
    uncertainty = {}
    delays = {}
    for kind, words in (tcl.splitlist(item) for item in tcl.splitlist(tcl.getvar("::recorded"))):
        words = list(tcl.splitlist(words))
        if kind == "create_clock":
            period = float(words[words.index("-period") + 1])
        elif kind == "set_clock_uncertainty":
            for side in ("setup", "hold"):
                if f"-{side}" in words:
                    uncertainty[side] = float(words[words.index(f"-{side}") + 1])
        else:
            direction = "input" if kind == "set_input_delay" else "output"
            target = list(tcl.splitlist(words[-1]))
            if target[0] != "ports":
                raise InputError(f"{spec}: {kind} on {words[-1]}, not on ports")
            side = "max" if "-max" in words else "min" if "-min" in words else None
            value = next(float(word) for word in words[:-1] if re.fullmatch(r"-?[0-9.]+", word))
            for pattern in target[1:]:
                for both in ([side] if side else ["max", "min"]):
                    delays.setdefault((direction, pattern), {})[both] = value
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise InputError(f"{spec}: no clock period or uncertainty")
    return period, uncertainty, delays


def matches(pattern, port):
    """SDC pattern: '*' and '?' are wild, brackets are literal."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, port) is not None


def port_budget(delays, direction, port):
    budget = {}
    for (kind, pattern), values in delays.items():
        if kind == direction and matches(pattern, port):
            budget.update(values)
    if set(budget) != {"max", "min"}:
        raise InputError(f"the constraints give {port} no -max and -min delay")
    return budget


# Flat timing results

def read_ports(run, corner, columns):
    path = Path(run) / f"ports_{corner}.csv"
    if not path.is_file():
        raise InputError(f"no {path}")
    rows = {}
    with path.open() as file:
        reader = csv.DictReader(file)
        missing = {"instance", "port", "direction", "clock_ps"} | set(columns)
        missing -= set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
        for line in reader:
            row = {"direction": line["direction"]}
            for column in columns + ["clock_ps"]:
                text = line[column].strip()
                try:
                    row[column] = float(text) if text else None
                except ValueError:
                    row[column] = math.nan
                if row[column] is not None and not math.isfinite(row[column]):
                    raise InputError(f"{path}: {line['instance']} {line['port']} {column} is '{text}'")
            rows[(line["instance"], line["port"])] = row
    instances = {instance for instance, _ in rows}
    if instances != set(INSTANCES):
        raise InputError(f"{path} holds instances {sorted(instances)}, not u_qr_0 to u_qr_7")
    ports = {port for _, port in rows}
    for instance in INSTANCES:
        if {port for name, port in rows if name == instance} != ports:
            raise InputError(f"{path}: {instance} lacks some ports")
    return rows


def read_run(run):
    """Setup at slow, hold at both corners; the worse corner wins for hold."""
    slow = read_ports(run, "slow", ["setup_ps", "setup_arrival_ps", "hold_ps", "hold_arrival_ps"])
    fast = read_ports(run, "fast", ["hold_ps", "hold_arrival_ps"])
    if set(slow) != set(fast):
        raise InputError(f"{run}: slow and fast list different ports")
    clocks = {}
    for corner in ("slow", "fast"):
        path = Path(run) / f"clocks_{corner}.csv"
        if not path.is_file():
            raise InputError(f"no {path}")
        with path.open() as file:
            clocks[corner] = list(csv.DictReader(file))
        if not clocks[corner]:
            raise InputError(f"{path} is empty")
    inputs = Path(run) / "inputs.txt"
    if not inputs.is_file():
        raise InputError(f"no {inputs}")
    return {"slow": slow, "fast": fast, "clocks": clocks, "inputs": inputs.read_text().splitlines()}


# Grouping

def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_key(port):
    found = re.search(r"\[(\d+)\]$", port)
    return (bus_name(port), int(found.group(1)) if found else -1)


def bus_label(bits):
    if len(bits) == 1 and not re.search(r"\[\d+\]$", bits[0]):
        return bits[0]
    indices = sorted(bit_key(bit)[1] for bit in bits)
    return f"{bus_name(bits[0])}[{indices[-1]}:{indices[0]}]"


def assign_groups(groups, ports):
    """Each port in exactly one group of the reasons table."""
    owner = {}
    for index, group in enumerate(groups):
        hits = [port for port in ports if any(matches(pattern, port) for pattern in group["ports"])]
        if not hits:
            raise InputError(f"reasons group {group['ports']} matches no partition port")
        for port in hits:
            if port in owner:
                raise InputError(f"{port} is in two reasons groups")
            owner[port] = index
    missing = sorted(set(ports) - set(owner), key=bit_key)
    if missing:
        raise InputError(f"no reasons group for {', '.join(missing)}")
    return owner


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


# Proposal
#
# Setup: the partition's constraints give the top B ps from the instance's
# mean clock arrival. At an input the top's share of the flat slack is B less
# the latest arrival there (both from the partition's mean clock arrival), and
# the partition has the rest. At an output the partition's share is the cycle
# less uncertainty, B and its latest arrival at the pin. The new budget moves
# B so that the worst instance and bit of each side keep equal shares.
# Hold is alike with the earliest arrivals and -min, at each corner; a minimum
# budget never rises above zero, so the partition takes no credit for the
# top's wire.

def shares(check, direction, budget, slack, arrival, period, uncertainty):
    """(top, partition) shares of one flat slack."""
    if check == "setup":
        if direction == "input":
            top = budget - arrival
            return top, slack - top
        partition = period - uncertainty["setup"] - budget - arrival
        return slack - partition, partition
    if direction == "input":
        top = arrival - budget
        return top, slack - top
    partition = arrival - uncertainty["hold"] + budget
    return slack - partition, partition


def propose(check, direction, budget, samples, period, uncertainty):
    """New budget, with the worst shares before; None where no path crosses."""
    top = partition = None
    for slack, arrival in samples:
        if slack is None or arrival is None:
            continue
        side_top, side_partition = shares(check, direction, budget, slack, arrival, period, uncertainty)
        top = side_top if top is None else min(top, side_top)
        partition = side_partition if partition is None else min(partition, side_partition)
    if top is None:
        return None
    # Moving the budget by d gives the top d more at setup and d less at hold.
    move = (partition - top) / 2
    value = budget + move if check == "setup" else budget - move
    value = 5 * round(value / 5)
    if check == "hold":
        value = min(value, 0)
    return {"budget": value, "top": top, "partition": partition}


# Page

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "no path" if value is None else f"{value:.0f}"


def paragraph(text):
    return textwrap.fill(text, width=100, break_on_hyphens=False)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def main():
    parser = argparse.ArgumentParser(description="Partition budget page from flat timing")
    parser.add_argument("--before", required=True, help="folder of the flat run before the rebudget")
    parser.add_argument("--before-name", help="its name on the page (default: the folder's name)")
    parser.add_argument("--before-sdc", default="constraints/qr_engine_func_first.sdc",
                        help="the partition's constraints of that run, a file or REVISION:PATH")
    parser.add_argument("--after", help="folder of the flat run after the rebudget")
    parser.add_argument("--after-name")
    parser.add_argument("--after-sdc", default="constraints/qr_engine_func.sdc")
    parser.add_argument("--reasons", default="doc/rebudget_reasons.toml")
    parser.add_argument("--page", default="doc/rebudget.rst")
    parser.add_argument("--proposal", help="SDC lines of the proposed budgets (default: in the before run's folder)")
    options = parser.parse_args()

    try:
        build(options)
    except InputError as error:
        print(f"rebudget: {error}", file=sys.stderr)
        return 1
    return 0


def build(options):
    reasons_path = Path(options.reasons)
    if not reasons_path.is_file():
        raise InputError(f"no {reasons_path}")
    reasons = tomllib.loads(reasons_path.read_text())
    for key in ("intro", "first", "first_notes"):
        if not reasons.get("text", {}).get(key, "").strip():
            raise InputError(f"{reasons_path} has no text.{key}")
    groups = reasons.get("group", [])
    if not groups or any("ports" not in group or "before" not in group for group in groups):
        raise InputError(f"{reasons_path}: every group needs ports and a before reason")

    runs = {"before": read_run(options.before)}
    names = {"before": options.before_name or Path(options.before).name}
    sdcs = {"before": read_budgets(options.before_sdc)}
    if options.after:
        runs["after"] = read_run(options.after)
        names["after"] = options.after_name or Path(options.after).name
        sdcs["after"] = read_budgets(options.after_sdc)
        missing = [group["ports"] for group in groups if not group.get("after", "").strip()]
        if missing:
            raise InputError(f"{reasons_path}: no after reason for {missing}")
        if set(runs["after"]["slow"]) != set(runs["before"]["slow"]):
            raise InputError("the before and after runs list different ports")
    sides = list(runs)

    first = runs["before"]["slow"]
    ports = sorted({port for _, port in first}, key=bit_key)
    direction = {port: first[(INSTANCES[0], port)]["direction"] for port in ports}
    owner = assign_groups(groups, ports)

    budgets = {side: {port: port_budget(sdcs[side][2], direction[port], port) for port in ports} for side in sides}
    for index, group in enumerate(groups):
        members = [port for port in ports if owner[port] == index]
        for side in sides:
            values = {(budgets[side][port]["max"], budgets[side][port]["min"]) for port in members}
            if len(values) != 1:
                raise InputError(f"the ports {group['ports']} have different {side} budgets: {sorted(values)}")
        if len({direction[port] for port in members}) != 1:
            raise InputError(f"the ports {group['ports']} mix inputs and outputs")

    def slack(side, check, instance, port):
        run = runs[side]
        if check == "setup":
            return run["slow"][(instance, port)]["setup_ps"]
        return worst([run[corner][(instance, port)]["hold_ps"] for corner in ("slow", "fast")])

    buses = {}
    for group in groups:
        for pattern in group["ports"]:
            for port in ports:
                if matches(pattern, port):
                    buses.setdefault(bus_name(port), []).append(port)

    lines = [
        f".. Generated by scripts/rebudget.py from flat timing, {options.before_sdc}"
        + (f", {options.after_sdc}" if options.after else "") + " and",
        "   doc/rebudget_reasons.toml; edit those, not this page.",
        "",
        heading("Partition port budgets", "="),
        "",
        reasons["text"]["intro"].strip(),
        "",
        heading("First budgets", "-"),
        "",
        reasons["text"]["first"].strip(),
        "",
    ]

    def budget_rows(side, reason_key):
        rows = []
        for index, group in enumerate(groups):
            members = [port for port in ports if owner[port] == index]
            labels = ", ".join(bus_label(bits) for bits in buses.values() if owner[bits[0]] == index)
            budget = budgets[side][members[0]]
            rows.append([labels, "in" if direction[members[0]] == "input" else "out",
                         f"{budget['max']:.0f}", f"{budget['min']:.0f}", group[reason_key]])
        return rows

    header = ["Ports", "Dir", "Max (ps)", "Min (ps)", "Reason"]
    lines += [table(header, budget_rows("before", "before")), "", reasons["text"]["first_notes"].strip(), ""]

    # Flat timing
    lines += [heading("Flat timing", "-"), ""]
    lines.append(paragraph(
        "Flat timing reads both levels' netlists and parasitics in one OpenSTA session for each corner "
        "(scripts/flat_timing.sh), with the partition's parasitics below each of the eight instances, "
        "the top's functional constraints, propagated clocks, 5% OCV on cells and nets and 10% on the SRAM. "
        "Setup is timed at the slow corner and hold at both. The runs were made from these inputs:"))
    lines.append("")
    for side in sides:
        lines.append(textwrap.fill(f"{names[side]}: " + "; ".join(runs[side]["inputs"]) + ".", width=100,
                                   initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False))
    lines.append("")
    rows = []
    for side in sides:
        for corner in ("slow", "fast"):
            for entry in runs[side]["clocks"][corner]:
                rows.append([names[side], corner, entry["group"], entry["check"], entry["worst_ps"], entry["tns_ps"],
                             f"{entry['violations']} of {entry['endpoints']}"])
    lines += [table(["Run", "Corner", "Group", "Check", "Worst (ps)", "TNS (ps)", "Failing endpoints"], rows), ""]

    # Slack at the pins
    for check, title, text in (
            ("setup", "Setup slack at the partition's pins",
             "Each cell gives the worst setup slack through the bus at the slow corner, in ps"),
            ("hold", "Hold slack at the partition's pins",
             "Each cell gives the worst hold slack through the bus at either corner, in ps")):
        lines += [heading(title, "-"), ""]
        arrow = f", {names['before']} then {names['after']}" if "after" in sides else f", run {names['before']}"
        lines += [paragraph(f"{text}{arrow}. The worst bit is that of the worst instance in the first run."), ""]
        rows = []
        for bus, bits in buses.items():
            cells = []
            worst_bit = None
            for instance in INSTANCES:
                values = []
                for side in sides:
                    found = [(slack(side, check, instance, bit), bit) for bit in bits]
                    found = [item for item in found if item[0] is not None]
                    values.append(min(found)[0] if found else None)
                    if side == "before" and found:
                        candidate = min(found)
                        if worst_bit is None or candidate < worst_bit:
                            worst_bit = candidate
                cells.append(" / ".join(ps(value) for value in values))
            label = bus_label(bits)
            bit = worst_bit[1] if worst_bit and len(bits) > 1 else ""
            rows.append([label, bit] + cells)
        lines += [table(["Port", "Worst bit"] + INSTANCES, rows), ""]

    # Proposal from the first run
    period, uncertainty, _ = sdcs["before"]
    lines += [heading("Proposed budgets", "-"), ""]
    lines.append(paragraph(
        f"From run {names['before']}, each group's flat slack is split into the top's share and the partition's. "
        "At an input the top's share of the setup slack is the budget less the latest arrival at the pin, both "
        "counted from the instance's mean clock arrival, and the partition has the rest. At an output the "
        "partition's share is the period less setup uncertainty, the budget and the latest arrival at the pin. "
        "The new budget moves so that the worst instance and bit of each side keep equal shares, rounded to 5 ps. "
        "Hold is split alike from the earliest arrivals at each corner, and a minimum budget never rises above "
        "zero. A group that no path crosses keeps its budget. The arrival is taken at the driver of the net "
        "that crosses the pin, which puts that driver's delay on the top's side at an input, while the "
        "partition's constraints add a BUFx2 after the budget; an input's proposal is high by about one "
        "such delay."))
    lines.append("")
    rows = []
    proposal_lines = []
    run = runs["before"]
    for index, group in enumerate(groups):
        members = [port for port in ports if owner[port] == index]
        kind = direction[members[0]]
        budget = budgets["before"][members[0]]
        result = {}
        samples_setup = [(run["slow"][(i, p)]["setup_ps"], run["slow"][(i, p)]["setup_arrival_ps"])
                         for i in INSTANCES for p in members]
        result["setup"] = propose("setup", kind, budget["max"], samples_setup, period, uncertainty)
        holds = []
        for corner in ("slow", "fast"):
            samples = [(run[corner][(i, p)]["hold_ps"], run[corner][(i, p)]["hold_arrival_ps"])
                       for i in INSTANCES for p in members]
            found = propose("hold", kind, budget["min"], samples, period, uncertainty)
            if found:
                holds.append(found)
        # Each corner gives its own split; the least negative minimum keeps the
        # partition's share at every corner, so that corner binds.
        result["hold"] = max(holds, key=lambda item: item["budget"]) if holds else None
        new_max = budget["max"] if result["setup"] is None else result["setup"]["budget"]
        new_min = budget["min"] if result["hold"] is None else result["hold"]["budget"]
        label = ", ".join(group["ports"])

        def share(item):
            return "no path" if item is None else f"{item['top']:.0f} / {item['partition']:.0f}"

        rows.append([label, "in" if kind == "input" else "out", f"{budget['max']:.0f}", share(result["setup"]),
                     f"{new_max:.0f}", f"{budget['min']:.0f}", share(result["hold"]), f"{new_min:.0f}"])
        command = "set_input_delay" if kind == "input" else "set_output_delay"
        target = "[get_ports {" + " ".join(group["ports"]) + "}]"
        proposal_lines.append(f"# {label}")
        proposal_lines.append(f"{command} {{*}}$outside -max {new_max:.0f} {target}")
        proposal_lines.append(f"{command} {{*}}$outside -min {new_min:.0f} {target}")
    lines.append(paragraph(
        "The shares are the worst top's and the worst partition's share of the flat slack before the change, in ps."))
    lines.append("")
    lines += [table(["Ports", "Dir", "Max", "Setup shares", "New max", "Min", "Hold shares", "New min"], rows), ""]

    # After
    if "after" in sides:
        lines += [heading("Budgets after the rebudget", "-"), ""]
        lines += [f"These are the budgets of run {names['after']}.", ""]
        lines += [table(header, budget_rows("after", "after")), ""]
        if reasons["text"].get("after_notes", "").strip():
            lines += [reasons["text"]["after_notes"].strip(), ""]
    else:
        lines += [heading("Budgets after the rebudget", "-"), ""]
        lines += ["No flat run after a rebudget has been made yet.", ""]

    page = "\n".join(lines).rstrip() + "\n"
    Path(options.page).parent.mkdir(parents=True, exist_ok=True)
    Path(options.page).write_text(page)
    proposal = Path(options.proposal or Path(options.before) / "qr_engine_budgets.sdc")
    proposal.write_text(f"# Port budgets proposed from flat run {names['before']} (scripts/rebudget.py)\n"
                        + "\n".join(proposal_lines) + "\n")
    print(f"rebudget: wrote {options.page} and {proposal}")


if __name__ == "__main__":
    sys.exit(main())
