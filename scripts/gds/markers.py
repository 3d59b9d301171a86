import argparse
import collections
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

# Sign-off's window size and margin, and the layers that its cut keeps
WINDOW_UM, MARGIN_UM = 10, 0.6
DRAWN, PIN = 0, 251
METAL_AND_CUTS = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}


def stop(message):
    sys.exit(f"markers: {message}")


def rule_name(name):
    # The deck leaves one rule name blank and runs some into their text, so
    # names are cut back the way sign-off reads them.
    name = (name.strip() or "M1.S.2").split(" :")[0]
    half = name[:len(name) // 2]
    return half if name == half * 2 else name


def bounds(value):
    for test, shape in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge", "edge"),
                        ("is_edge_pair", "edge_pair"), ("is_path", "path"), ("is_text", "text")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


def read_report(path, top):
    database = rdb.ReportDatabase("")
    database.load(str(path))
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()).name())
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top:
            stop(f"a {rule} marker in {path} lies in cell {cell}, not in the top cell")
        box = db.DBox()
        for value in item.each_value():
            if (part := bounds(value)) is not None:
                box += part
        if box.empty():
            stop(f"a {rule} marker in {path} has no shape")
        markers.append((rule, top, box))
    return markers


def write_tables(markers, marker_table, count_table):
    with open(marker_table, "w") as table:
        table.write("rule\tcell\tx1\ty1\tx2\ty2\n")
        for rule, cell, box in sorted(markers, key=lambda marker: (marker[0], marker[1], marker[2].left, marker[2].bottom)):
            table.write(f"{rule}\t{cell}\t{box.left:.4f}\t{box.bottom:.4f}\t{box.right:.4f}\t{box.top:.4f}\n")
    counts = collections.Counter(rule for rule, _, _ in markers)
    with open(count_table, "w") as table:
        table.write("rule\tcount\n")
        for rule in sorted(counts):
            table.write(f"{rule}\t{counts[rule]}\n")


def grid(die):
    columns, lines = (math.ceil(size / WINDOW_UM) for size in (die.width(), die.height()))
    xs = [die.left + die.width() * column / columns for column in range(columns + 1)]
    ys = [die.bottom + die.height() * line / lines for line in range(lines + 1)]
    return xs, ys


def span(low, high, edges):
    pitch, count = edges[1] - edges[0], len(edges) - 1
    first = max(0, math.ceil((low - MARGIN_UM - edges[0]) / pitch - 1))
    return range(first, min(count - 1, math.floor((high + MARGIN_UM - edges[0]) / pitch)) + 1)


# SIGN-OFF'S MARKERS
def signoff(arguments):
    markers = []
    with open(arguments.violations) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5:
                stop(f"{arguments.violations} line {number} is not 'rule x1 y1 x2 y2'")
            markers.append((fields[0], arguments.top, db.DBox(*map(float, fields[1:]))))
    write_tables(markers, arguments.markers, arguments.counts)


# SIGN-OFF'S WINDOWS
# Sign-off cuts each window with every shape that touches it, and adds the tap
# nearest to it. The window is the square of the die's grid, widened by the
# margin, that nearly every shape of its cut touches.
def windows(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    xs, ys = grid(layout.top_cell().dbbox())
    squares = []
    for path in sorted(pathlib.Path(arguments.folder).glob("window*.gds")):
        part = db.Layout()
        part.read(str(path))
        top = part.top_cell()
        touched, shapes = collections.Counter(), 0
        for layer in part.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                shapes += 1
                for column in span(box.left, box.right, xs):
                    for line in span(box.bottom, box.top, ys):
                        touched[column, line] += 1
        (best, held), *others = touched.most_common(2) or [((0, 0), 0)]
        if held < 0.9 * shapes or others and others[0][1] == held:
            stop(f"{path} is not one window of the die's {len(xs) - 1} x {len(ys) - 1} grid")
        squares.append(best)
    if not squares:
        stop(f"no window GDS in {arguments.folder}")
    if len(set(squares)) != len(squares):
        stop(f"two windows in {arguments.folder} fall in one square of the die's grid")
    with open(arguments.table, "w") as table:
        table.write("x1\ty1\tx2\ty2\n")
        for column, line in sorted(squares):
            table.write(f"{xs[column]:.4f}\t{ys[line]:.4f}\t{xs[column + 1]:.4f}\t{ys[line + 1]:.4f}\n")


# WHOLE DIE
# Every window of the die is cut and checked as sign-off checks its draw,
# with the flow's deck run flat and single-threaded in each.
def cut(top, window, taps, path):
    layout, part = top.layout(), db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = window.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    centre = zone.center().to_v()
    tap, place = min(taps, key=lambda found: (found[1].disp - centre).length())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == DRAWN or info.datatype == PIN and info.layer in METAL_AND_CUTS:
            shapes = cell.shapes(part.layer(info.layer, DRAWN))
            shapes.insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
            shapes.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    part.write(str(path))


def run_deck(deck, gds):
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=output, stderr=subprocess.STDOUT, cwd=gds.parent).returncode
    if status != 0 or "DECK FINISHED" not in log.read_text():
        stop(f"the deck did not finish on {gds} (status {status}), see {log}")
    return report


def die(arguments):
    folder = pathlib.Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("window*"):
        old.unlink()

    # The flow's deck without its hierarchical, tiling and thread settings, as sign-off runs it
    text = ElementTree.parse(arguments.deck).findtext("text")
    deck = folder / "deck.drc"
    deck.write_text(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
                    + '\nputs "DECK FINISHED"\n')

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    taps = [(found.inst_cell(), found.trans() * found.inst_trans()) for found in search.each()]
    if not taps:
        stop(f"{arguments.gds} has no tap cell")
    xs, ys = grid(top.dbbox())
    squares = [db.DBox(xs[column], ys[line], xs[column + 1], ys[line + 1])
               for column in range(len(xs) - 1) for line in range(len(ys) - 1)]
    files = []
    for number, window in enumerate(squares):
        files.append(folder / f"window{number}.gds")
        cut(top, window, taps, files[-1])

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        reports = list(pool.map(lambda gds: run_deck(deck, gds), files))

    # A marker on the line between two windows is found in both. Like sign-off,
    # markers of one rule on the same box count once.
    markers = set()
    for window, report in zip(squares, reports):
        markers.update(marker for marker in read_report(report, top.name) if marker[2].touches(window))
    write_tables(markers, arguments.markers, arguments.counts)
    print(f"markers: the deck ran on all {len(squares)} windows of the die, {len(markers)} markers")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("signoff")
command.add_argument("violations")
command.add_argument("top")
command.add_argument("markers")
command.add_argument("counts")
command.set_defaults(run=signoff)
command = commands.add_parser("windows")
command.add_argument("folder")
command.add_argument("gds")
command.add_argument("table")
command.set_defaults(run=windows)
command = commands.add_parser("die")
command.add_argument("gds")
command.add_argument("deck")
command.add_argument("folder")
command.add_argument("markers")
command.add_argument("counts")
command.add_argument("--jobs", type=int, default=8)
command.set_defaults(run=die)
arguments = parser.parse_args()
arguments.run(arguments)
