#!/usr/bin/env python3
"""Endpoint setup slack by unit, from a sign-off timing table (sta.tsv)."""
import argparse
import re
import sys

# unit of an endpoint, by the first match on its name
UNITS = [
    ("stream in", r"^input_stream/"),
    ("line buffer", r"^buffer/"),
    ("window former", r"^former/"),
    ("tap select", r"^taps/"),
    ("coefficient store", r"^coefficients/"),
    ("multipliers", r"^lanes\[\d+\]\.unit/products?"),
    ("adder trees", r"^lanes\[\d+\]\.unit/partial"),
    ("accumulators", r"^lanes\[\d+\]\.unit/sum"),
    ("result FIFO", r"^results/"),
    ("requantizers", r"^requantizers\[\d+\]\.unit/"),
    ("packer and stream out", r"^output_stream/"),
    ("scheduler", r"^scheduler/"),
    ("configuration", r"^configuration/"),
    ("reset", r"^(reset_release|\w+_reset)/"),
    ("output ports", r"^[^/]+$"),
]
EDGES = [-0.080, -0.040, -0.020, 0.0, 0.020, 0.050, 0.100]


def unit_of(endpoint):
    for name, pattern in UNITS:
        if re.search(pattern, endpoint):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="signoff's timing/func/SS/sta.tsv")
    parser.add_argument("--worst", type=int, default=0, help="list this many worst endpoints")
    args = parser.parse_args()

    period = None
    slacks = {name: [] for name, _ in UNITS}
    gates = []
    inputs = []
    worst = []
    for line in open(args.table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sdc" and fields[1] == "create_clock" and "clk" in fields[3:5]:
            period = float(fields[5])
        if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
            continue
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        unit = unit_of(endpoint)
        if unit is None:
            sys.exit(f"slack_by_unit: no unit for endpoint {endpoint}")
        slacks[unit].append(slack)
        if endpoint.endswith("/ENA"):
            gates.append(slack)
        if "/" not in startpoint:
            inputs.append(slack)
        worst.append((slack, endpoint, startpoint))
    if period is None:
        sys.exit("slack_by_unit: no create_clock for clk in the table")
    if not worst:
        sys.exit("slack_by_unit: no setup slack rows in the table")

    bins = ["< -80"] + [f"{low * 1000:+.0f}" for low in EDGES]
    print(f"clk period {period * 1000:.0f} ps, {len(worst)} setup endpoints (ps; bins count endpoints "
          f"from each lower edge)")
    print(f"{'unit':<24}{'ends':>6}{'WNS':>8}{'TNS':>9}" + "".join(f"{b:>7}" for b in bins))
    rows = [(name, slacks[name]) for name, _ in UNITS] + [("clock-gate enables", gates), ("from input ports", inputs)]
    for name, values in rows:
        if not values:
            print(f"{name:<24}{0:>6}")
            continue
        counts = [0] * (len(EDGES) + 1)
        for value in values:
            index = sum(1 for edge in EDGES if value >= edge)
            counts[index] += 1
        tns = sum(value for value in values if value < 0)
        print(f"{name:<24}{len(values):>6}{min(values) * 1000:>8.1f}{tns * 1000:>9.1f}"
              + "".join(f"{count:>7}" for count in counts))
    tns = sum(slack for slack, _, _ in worst if slack < 0)
    failing = sum(1 for slack, _, _ in worst if slack < 0)
    print(f"{'all':<24}{len(worst):>6}{min(worst)[0] * 1000:>8.1f}{tns * 1000:>9.1f}  ({failing} failing)")
    for slack, endpoint, startpoint in sorted(worst)[:args.worst]:
        print(f"{slack * 1000:8.1f}  {endpoint}  <-  {startpoint}")


if __name__ == "__main__":
    main()
