#!/usr/bin/env python3
"""Trace DRC marker places to the routed shapes of signal nets around them.

Usage: shape_trace.py START.def RESULT.def NETS.txt SHAPE RADIUS X,Y [X,Y ...] > table.tsv

SHAPE is a via name (VIA12) or a routing layer (M4). For each place (um), every
net with such a via, or a wire segment on that layer, within RADIUS um of the
place in either DEF is listed, with its shapes there in the start and in the
result and whether the net is in NETS.txt (the nets that the tool rerouted). A
wire segment is given by its end points, as the DEF writes it (its centre line).
Reads the DEFs' NETS and SPECIALNETS sections; a via of the supply grid is
matched by its name's start (VIA34 finds VIA34_1_2_58_52).
A place with no such shape in either DEF stops the run.
"""
import re
import sys


def shapes(path, shape, radius, places):
    """{(net, place): set of shape texts} near each place."""
    found = {}
    in_nets, net = False, None

    def near_point(x, y):
        return [p for p in places if abs(x - p[0]) <= radius and abs(y - p[1]) <= radius]

    def near_segment(x0, y0, x1, y1):
        return [p for p in places
                if min(x0, x1) - radius <= p[0] <= max(x0, x1) + radius
                and min(y0, y1) - radius <= p[1] <= max(y0, y1) + radius]

    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS", "SPECIALNETS")):
                in_nets = True
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                in_nets = False
                continue
            if not in_nets:
                continue
            text = line.strip()
            match = re.match(r"- (\S+)", text)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            x = y = None
            points = []
            for a, b, name in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z]\w+)", rest):
                if a:
                    x = x if a == "*" else int(a) / 1000
                    y = y if b == "*" else int(b) / 1000
                    points.append((x, y))
                elif name.startswith("VIA") and x is None:
                    raise SystemExit(f"{path}: via {name} before any point: {text}")
                elif name == shape or name.startswith(shape + "_"):
                    for place in near_point(x, y):
                        found.setdefault((net, place), set()).add(f"{name} {x:.3f},{y:.3f}")
            if layer == shape and len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[-1]
                for place in near_segment(x0, y0, x1, y1):
                    found.setdefault((net, place), set()).add(f"{layer} {x0:.3f},{y0:.3f} {x1:.3f},{y1:.3f}")
    return found


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    start_def, result_def, nets_file, shape, radius = sys.argv[1:6]
    radius = float(radius)
    places = [tuple(float(v) for v in arg.split(",")) for arg in sys.argv[6:]]
    rerouted = set(open(nets_file).read().split())
    start = shapes(start_def, shape, radius, places)
    result = shapes(result_def, shape, radius, places)
    print("place\tnet\trerouted\tstart\tresult")
    for place in places:
        nets = sorted({net for net, at in list(start) + list(result) if at == place})
        if not nets:
            raise SystemExit(f"no {shape} within {radius} um of {place[0]},{place[1]}")
        for net in nets:
            show = lambda found: "; ".join(sorted(found.get((net, place), ()))) or "-"
            print(f"{place[0]:.3f},{place[1]:.3f}\t{net}\t{'yes' if net in rerouted else 'no'}"
                  f"\t{show(start)}\t{show(result)}")


main()
