#!/usr/bin/env python3
"""Prints the figures of DFFHQNx1_ASAP7_75t_L from which the specification's
memory guard is derived: clock-to-QN at 20 ps CLK slew and 5.76 fF load, and
the setup and hold constraints of D at 20 ps D slew and 20 ps CLK slew, at the
typical, fast and slow corners of the LVT sequential Liberty that ORFS ships.
Both points lie on the tables' grids, so no figure is interpolated.

Usage: flop_figures.py [LIB_FOLDER]   (default $FLOW_HOME/platforms/asap7/lib/NLDM)
"""
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

CELL = "DFFHQNx1_ASAP7_75t_L"
CORNERS = ("TT", "FF", "SS")


def block(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise SystemExit("flop_figures: unbalanced braces")


def numbers(text, name):
    found = re.search(r"\b" + name + r"\s*\(([^)]*)\)", text, re.S)
    if not found:
        raise SystemExit(f"flop_figures: no {name}")
    return [Decimal(v) for v in re.sub(r'[\\"\s]', " ", found.group(1)).replace(",", " ").split()]


def table_value(table, x, y):
    index_1 = numbers(table, "index_1")
    index_2 = numbers(table, "index_2")
    values = numbers(table, "values")
    if x not in index_1 or y not in index_2:
        raise SystemExit(f"flop_figures: ({x}, {y}) is not on the table's grid")
    if len(values) != len(index_1) * len(index_2):
        raise SystemExit("flop_figures: table size does not match its indices")
    return values[index_1.index(x) * len(index_2) + index_2.index(y)]


def timing_groups(pin_text):
    for found in re.finditer(r"\btiming\s*\(\s*\)", pin_text):
        yield block(pin_text, found.end())


def figures(path):
    text = open(path).read()
    cell_at = re.search(r"cell\s*\(\s*" + CELL + r"\s*\)", text)
    if not cell_at:
        raise SystemExit(f"flop_figures: no {CELL} in {path}")
    cell = block(text, cell_at.end())
    result = {}
    for pin in ("QN", "D"):
        pin_at = re.search(r"\bpin\s*\(\s*" + pin + r"\s*\)", cell)
        if not pin_at:
            raise SystemExit(f"flop_figures: no pin {pin}")
        for group in timing_groups(block(cell, pin_at.end())):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            for table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = re.search(r"\b" + table_name + r"\s*\(\s*\w+\s*\)", group)
                if not found:
                    continue
                table = block(group, found.end())
                if pin == "QN":
                    value = table_value(table, Decimal("20"), Decimal("5.76"))
                else:
                    value = table_value(table, Decimal("20"), Decimal("20"))
                result[(kind, table_name)] = value
    return result


def rounded(value, signed=False):
    text = str(value.quantize(Decimal("0.001"), rounding=ROUND_HALF_UP))
    return "+" + text if signed and value > 0 else text


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    rows = {}
    for corner in CORNERS:
        name = f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib"
        rows[corner] = figures(os.path.join(folder, name))
    keys = sorted(set().union(*[set(r) for r in rows.values()]))
    print("figure\tTT\tFF\tSS\tFF-TT\tSS-TT")
    for key in keys:
        tt, ff, ss = (rows[c].get(key) for c in CORNERS)
        if None in (tt, ff, ss):
            raise SystemExit(f"flop_figures: {key} missing at a corner")
        cells = [rounded(v) for v in (tt, ff, ss)] + [rounded(ff - tt, True), rounded(ss - tt, True)]
        print(f"{key[0]} {key[1]}\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
