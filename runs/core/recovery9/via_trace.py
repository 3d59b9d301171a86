#!/usr/bin/env python3
"""Trace DRC marker places to the V1 cuts around them, in the start and the result.

Usage: via_trace.py START.def RESULT.def NETS.txt X,Y [X,Y ...] > table.tsv

For each place (um), every VIA12 within RADIUS of it in either DEF is listed with
its net, its position in the start and in the result, and whether the net is in
NETS.txt (the nets that the tool rerouted). Reads the DEFs' NETS sections only.
"""
import re
import sys

RADIUS = 0.06  # um; the V1 pitch is 0.036


def vias(path, places):
    """{(net, place): set of (x, y)} of VIA12 cuts near each place."""
    found = {}
    in_nets, net = False, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            text = line.strip()
            match = re.match(r"- (\S+)", text)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+\S+(.*)", text)
            if not match:
                continue
            x = y = None
            for a, b, name in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w+)", match.group(1)):
                if a:
                    x = x if a == "*" else int(a)
                    y = y if b == "*" else int(b)
                elif name == "VIA12" and x is not None:
                    for place in places:
                        if abs(x / 1000 - place[0]) <= RADIUS and abs(y / 1000 - place[1]) <= RADIUS:
                            found.setdefault((net, place), set()).add((x / 1000, y / 1000))
                elif name.startswith("VIA") and x is None:
                    raise SystemExit(f"{path}: via {name} before any point: {text}")
    return found


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    start_def, result_def, nets_file = sys.argv[1:4]
    places = [tuple(float(v) for v in arg.split(",")) for arg in sys.argv[4:]]
    rerouted = set(open(nets_file).read().split())
    start, result = vias(start_def, places), vias(result_def, places)
    print("place\tnet\trerouted\tstart_VIA12\tresult_VIA12")
    for place in places:
        keys = sorted({k for k in list(start) + list(result) if k[1] == place})
        if not keys:
            raise SystemExit(f"no VIA12 within {RADIUS} um of {place}")
        for net, _ in keys:
            show = lambda cuts: " ".join(f"{x:.3f},{y:.3f}" for x, y in sorted(cuts)) or "-"
            print(f"{place[0]:.2f},{place[1]:.2f}\t{net}\t{'yes' if net in rerouted else 'no'}"
                  f"\t{show(start.get((net, place), ()))}\t{show(result.get((net, place), ()))}")


main()
