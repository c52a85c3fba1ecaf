#!/usr/bin/env python3
"""Hold repair margins from one trial database, and the hold cells that they predict.

    hold_margin.py margin --estimate EST.csv --extracted EXT.csv [--window 20] [--eco 50]
    hold_margin.py predict --unrepaired UNREP.csv --margin-func F --margin-scan S [--cell 14.5]

The CSVs are scripts/hold_slack.tcl's, one corner each. 'margin' compares the
tree stage's estimate with the extraction of the same database over every
endpoint within --window ps of the limit at extraction, per class, and gives
the smallest margin at which no more than --eco endpoints would still miss
after extraction. 'predict' counts the cells that a repair to the margins
would insert on the database before repair, one cell per --cell ps short.
"""

import argparse
import csv
import math
import sys

SCAN = {"scan_flop", "scan_port"}


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"hold_margin: {path} holds no endpoint")
    return {row["endpoint"]: (row["class"], float(row["slack_ps"])) for row in rows}


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


def margin(args):
    estimate = read(args.estimate)
    extracted = read(args.extracted)
    status = 0
    print(f"{'class':<8} {'endpoints':>9} {'median':>7} {'p90':>7} {'p95':>7} {'p99':>7} {'max':>7} "
          f"{'margin':>7} {'left':>5}")
    for group in ("func", "scan"):
        deltas = []
        for endpoint, (kind, slack) in extracted.items():
            if slack > args.window or (kind in SCAN) != (group == "scan"):
                continue
            if endpoint not in estimate:
                print(f"hold_margin: {endpoint} is within the window at extraction but not in the estimate",
                      file=sys.stderr)
                status = 1
                continue
            deltas.append(estimate[endpoint][1] - slack)
        if not deltas:
            print(f"{group:<8} {0:>9}  no endpoint within {args.window} ps")
            continue
        # The smallest margin that leaves at most --eco endpoints short after extraction
        ordered = sorted(deltas, reverse=True)
        chosen = max(0.0, ordered[args.eco] if len(ordered) > args.eco else 0.0)
        left = sum(1 for delta in deltas if delta > chosen)
        print(f"{group:<8} {len(deltas):>9} {percentile(deltas, 0.5):>7.1f} {percentile(deltas, 0.9):>7.1f} "
              f"{percentile(deltas, 0.95):>7.1f} {percentile(deltas, 0.99):>7.1f} {max(deltas):>7.1f} "
              f"{chosen:>7.1f} {left:>5}")
    return status


def predict(args):
    unrepaired = read(args.unrepaired)
    counts = {}
    for kind, slack in unrepaired.values():
        target = args.margin_scan if kind in SCAN else args.margin_func
        if slack < target:
            cells = math.ceil((target - slack) / args.cell)
            endpoints, total = counts.get(kind, (0, 0))
            counts[kind] = (endpoints + 1, total + cells)
    print(f"{'class':<12} {'endpoints':>9} {'cells':>6}")
    for kind in sorted(counts):
        print(f"{kind:<12} {counts[kind][0]:>9} {counts[kind][1]:>6}")
    print(f"{'total':<12} {sum(c[0] for c in counts.values()):>9} {sum(c[1] for c in counts.values()):>6}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("margin")
    compare.add_argument("--estimate", required=True)
    compare.add_argument("--extracted", required=True)
    compare.add_argument("--window", type=float, default=20.0)
    compare.add_argument("--eco", type=int, default=50)
    count = commands.add_parser("predict")
    count.add_argument("--unrepaired", required=True)
    count.add_argument("--margin-func", type=float, required=True)
    count.add_argument("--margin-scan", type=float, required=True)
    count.add_argument("--cell", type=float, default=14.5)
    args = parser.parse_args()
    return margin(args) if args.command == "margin" else predict(args)


if __name__ == "__main__":
    sys.exit(main())
