#!/usr/bin/env python3
"""Counts the vias of each cut layer on the routed signal nets of two DEF
files of one block, a start and a result, split into the listed nets (those
that a run rerouted) and all other nets, and counts the listed nets whose
highest routing layer rose above the start's.

A net that a removal merged into another is counted with its partner: the
start's wire of both nets is set against the result's wire of the one that
stays. The removals are read from a change list's remove lines, if given.

It is a census for finding why a stock DRC rule's count moved, not a DRC
check: the vias of a cut layer are what the via rules of that layer measure.

Usage: via_census.py START.def RESULT.def NETS.txt [CHANGES.txt]
Writes a table to standard output: group cut start result change, then a row
"climbed" with the count of listed nets whose top routing layer rose. Stops
with status 2 on a missing file, a DEF without a NETS section, a net line it
cannot read, or a listed net that neither DEF has.
"""
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.stderr.write("via_census: %s\n" % message)
    sys.exit(2)


def read_nets(path):
    """Net name to the list of via names of its routed wire, in order."""
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail("%s has no NETS section" % path)
    nets = {}
    for statement in match.group(1).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail("%s: cannot read the net statement '%s'" % (path, " ".join(tokens[:6])))
        vias = []
        routing = False
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                routing = True
                position += 2  # the layer name follows
                continue
            if token == "+":
                routing = False
            elif token == "(":
                try:
                    position = tokens.index(")", position)
                except ValueError:
                    fail("%s: net %s has an open point" % (path, tokens[1]))
            elif routing and re.match(r"^(VIA|via)\d\d", token):
                vias.append(token)
            position += 1
        nets[tokens[1]] = vias
    return nets


def cut_of(via):
    """VIA45 and via4_5_... are the cut between metal 4 and metal 5."""
    digits = re.match(r"^(?:VIA|via)(\d)_?(\d)", via)
    return "V%s" % digits.group(1)


def census(vias):
    counts = {}
    for via in vias:
        cut = cut_of(via)
        counts[cut] = counts.get(cut, 0) + 1
    return counts


def top_layer(vias):
    return max([int(cut_of(via)[1:]) + 1 for via in vias] or [1])


def main(arguments):
    if len(arguments) not in (3, 4):
        fail("usage: via_census.py START.def RESULT.def NETS.txt [CHANGES.txt]")
    start = read_nets(arguments[0])
    result = read_nets(arguments[1])
    try:
        listed = [line.strip() for line in open(arguments[2]) if line.strip()]
        # The list is written by Tcl, which braces a name with brackets; DEF
        # keeps the backslashes that the braces hold.
        listed = [net[1:-1] if net.startswith("{") and net.endswith("}") else net for net in listed]
    except OSError as error:
        fail("cannot read %s: %s" % (arguments[2], error))
    partners = {}
    if len(arguments) == 4:
        try:
            lines = open(arguments[3]).read().splitlines()
        except OSError as error:
            fail("cannot read %s: %s" % (arguments[3], error))
        for line in lines:
            words = line.split()
            if words and words[0] == "remove":
                if len(words) != 5:
                    fail("cannot read the change line '%s'" % line)
                for kept, gone in ((words[3], words[4]), (words[4], words[3])):
                    partners.setdefault(kept, set()).add(gone)
    listed_set = set(listed)
    for net in listed:
        if net not in start and net not in result:
            fail("listed net %s is in neither DEF" % net)

    totals = {}
    climbed = 0
    for net in listed:
        group = {net} | partners.get(net, set())
        before = [via for name in group for via in start.get(name, [])]
        after = result.get(net, [])
        if top_layer(after) > top_layer(before):
            climbed += 1
        for side, vias in (("start", before), ("result", after)):
            for cut, count in census(vias).items():
                totals.setdefault(("listed", cut), {"start": 0, "result": 0})[side] += count
    merged_away = {name for net in listed for name in partners.get(net, set())}
    for side, nets in (("start", start), ("result", result)):
        for net, vias in nets.items():
            if net in listed_set or net in merged_away:
                continue
            for cut, count in census(vias).items():
                totals.setdefault(("other", cut), {"start": 0, "result": 0})[side] += count

    print("group\tcut\tstart\tresult\tchange")
    for group, cut in sorted(totals):
        row = totals[(group, cut)]
        print("%s\t%s\t%d\t%d\t%+d" % (group, cut, row["start"], row["result"], row["result"] - row["start"]))
    print("climbed\t-\t-\t%d\t-" % climbed)


if __name__ == "__main__":
    main(sys.argv[1:])
