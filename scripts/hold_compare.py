#!/usr/bin/env python3
"""usage: hold_compare.py GRT_REPORT ROUTE_REPORT [ROWS]"""
import re
import sys


def parse(path):
    text = open(path).read()
    paths = {}
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"hold_compare: no path in {path}")
    for block in blocks:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"([-\d.]+)\s+slack", block)
        arrival = re.search(r"([-\d.]+)\s+data arrival time", block)
        clocks = re.findall(r"^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay", block, re.M)
        group = re.search(r"Path Group: (\S+)", block)
        if not (endpoint and slack and arrival and group) or len(clocks) != 2:
            sys.exit(f"hold_compare: unparsed path in {path}: {block.splitlines()[0]}")
        launch, capture = float(clocks[0]), float(clocks[1])
        # an endpoint can have a path in each clock's group
        paths[(endpoint.group(1), group.group(1))] = {
            "start": block.split()[0],
            "group": group.group(1),
            "slack": float(slack.group(1)),
            "data": float(arrival.group(1)) - launch,
            "launch": launch,
            "capture": capture,
        }
    return paths


def timed(path):
    return path["group"] != "asynchronous"


grt = parse(sys.argv[1])
route = parse(sys.argv[2])
rows = int(sys.argv[3]) if len(sys.argv) > 3 else 20

for name, paths in (("global route", grt), ("routed", route)):
    worst = {}
    for (endpoint, group), path in paths.items():
        if timed(path):
            worst[endpoint] = min(worst.get(endpoint, path["slack"]), path["slack"])
    slacks = worst.values()
    print(f"{name}: {len(worst)} endpoints within 30 ps, {sum(s < 10 for s in slacks)} within 10 ps, "
          f"{sum(s < 0 for s in slacks)} below 0")

# each endpoint and clock compared with itself
short = [k for k, p in route.items() if timed(p) and p["slack"] < 10]
missing = [k for k in short if k not in grt]
found = sorted((k for k in short if k in grt), key=lambda k: route[k]["slack"])
print(f"routed paths within 10 ps: {len(short)}, of which {len(missing)} had more than 30 ps at global route")

print(f"{'endpoint':52} {'clock':8} {'routed':>7} {'grt':>7} {'change':>7} {'data':>7} {'launch':>7} {'capture':>7}  start")
for k in found[:rows]:
    a, b = route[k], grt[k]
    print(f"{k[0][:52]:52} {k[1]:8} {a['slack']:7.2f} {b['slack']:7.2f} {a['slack'] - b['slack']:7.2f} "
          f"{a['data'] - b['data']:7.2f} {a['launch'] - b['launch']:7.2f} {a['capture'] - b['capture']:7.2f}  {a['start']}")

for kind, select in (("from ports", lambda k: "/" not in route[k]["start"]),
                     ("from registers", lambda k: "/" in route[k]["start"])):
    chosen = [k for k in found if select(k)]
    if not chosen:
        continue
    n = len(chosen)
    mean = lambda key: sum(route[k][key] - grt[k][key] for k in chosen) / n
    print(f"{kind}: {n} paths, mean change of slack {mean('slack'):.2f} ps, data {mean('data'):.2f}, "
          f"launch clock {mean('launch'):.2f}, capture clock {mean('capture'):.2f}")
