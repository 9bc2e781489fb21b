#!/usr/bin/env python3
"""M4.S.2 markers of the sign-off drc run, held against the bank's pins and supply strips.

The fakeram_256x64 LEF draws every fourth signal pin 24 nm from the end of one of the bank's
own M4 supply strips, against 40 nm in M4.S.2, so each of those pins carries a marker once it
is routed. Any other M4.S.2 marker fails the check.
"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

RULE = "M4.S.2"
MACRO = "fakeram_256x64"
SPACING = 0.040
TOLERANCE = 0.0005

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
VIOLATION_LINE = re.compile(r"^(\S+) (%s) (%s) (%s) (%s)$" % ((NUMBER,) * 4))
COORDINATES = re.compile(r"(%s),(%s)" % (NUMBER, NUMBER))


class CheckError(Exception):
    pass


# LEF of the bank
def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError("missing LEF file %s" % path)
    text = open(path).read()
    macro = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (MACRO, MACRO), text, re.S | re.M)
    if not macro:
        raise CheckError("%s has no macro %s" % (path, MACRO))
    body = macro.group(1)
    size = re.search(r"\bSIZE (%s) BY (%s) ;" % (NUMBER, NUMBER), body)
    if not size:
        raise CheckError("macro %s in %s has no SIZE" % (MACRO, path))

    pins, strips = [], []
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        rects = []
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer == "M4":
                    rects.append(tuple(float(value) for value in words[1:5]))
        supply = re.search(r"\bUSE (POWER|GROUND)\b", pin)
        for rect in rects:
            (strips if supply else pins).append((name, rect))
    if not pins or not strips:
        raise CheckError("macro %s in %s: %d M4 signal pin shapes, %d M4 supply shapes"
                         % (MACRO, path, len(pins), len(strips)))
    return (float(size.group(1)), float(size.group(2))), pins, strips


# Placed banks of the DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError("missing DEF file %s" % path)
    units = None
    banks = []
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) %s \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$" % MACRO)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and MACRO in words:
            match = pattern.match(line.rstrip("\n"))
            if not match or match.group(4) not in ORIENTATIONS:
                raise CheckError("%s:%d: unparsed placement of a bank: %s" % (path, number, line.strip()))
            banks.append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3)),
                          match.group(4)))
    if not units:
        raise CheckError("%s has no UNITS DISTANCE MICRONS line" % path)
    if not banks:
        raise CheckError("%s places no %s" % (path, MACRO))
    return [(name, x / units, y / units, orientation) for name, x, y, orientation in banks]


def place(size, placement, rect):
    _, origin_x, origin_y, orientation = placement
    turn = ORIENTATIONS[orientation]
    outline = [turn(x, y) for x in (0, size[0]) for y in (0, size[1])]
    shift_x = origin_x - min(x for x, _ in outline)
    shift_y = origin_y - min(y for _, y in outline)
    corners = [turn(x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    xs = [x + shift_x for x, _ in corners]
    ys = [y + shift_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Gaps under M4.S.2 between a pin and a strip of the same bank, on the same track: the pin's
# edge and the strip's end that face each other
def pin_gaps(size, pins, strips, banks):
    gaps = []
    for bank in banks:
        placed_strips = [(net, place(size, bank, rect)) for net, rect in strips]
        for pin, rect in pins:
            box = place(size, bank, rect)
            for net, strip in placed_strips:
                if strip[1] >= box[3] or strip[3] <= box[1]:
                    continue
                if 0 < strip[0] - box[2] < SPACING:
                    gaps.append((bank[0], pin, net, box[2], strip[0], box[1], box[3]))
                elif 0 < box[0] - strip[2] < SPACING:
                    gaps.append((bank[0], pin, net, box[0], strip[2], box[1], box[3]))
    return gaps


def classify(marker, gaps):
    x1, y1, x2, y2 = marker
    for bank, pin, net, pin_x, strip_x, bottom, top in gaps:
        left, right = min(pin_x, strip_x), max(pin_x, strip_x)
        if y1 < bottom - TOLERANCE or y2 > top + TOLERANCE:
            continue
        if x1 < left - TOLERANCE or x2 > right + TOLERANCE:
            continue
        if abs(x1 - left) <= TOLERANCE and abs(x2 - right) <= TOLERANCE:
            return "gap between pin and strip"
        if x2 - x1 > TOLERANCE:
            continue
        if abs(x1 - pin_x) <= TOLERANCE:
            return "pin edge facing the strip"
        if abs(x1 - strip_x) <= TOLERANCE:
            return "strip end facing the pin"
    return None


# Marker files
def read_violations(path):
    markers = []
    for number, line in enumerate(open(path), 1):
        match = VIOLATION_LINE.match(line.rstrip("\n"))
        if not match:
            raise CheckError("%s:%d: unparsed line: %r" % (path, number, line.rstrip("\n")))
        if match.group(1) == RULE:
            x1, y1, x2, y2 = (float(match.group(index)) for index in range(2, 6))
            markers.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return markers


def read_lyrdb(path):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("%s: unparsed marker database: %s" % (path, error))
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError("%s: not a marker database" % path)
    if RULE not in (name.text for name in root.iter("name")):
        raise CheckError("%s: the deck has no rule %s" % (path, RULE))
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'\"")
        if category != RULE:
            continue
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            raise CheckError("%s: %s marker without a shape" % (path, RULE))
        for value in values:
            kind, _, shape = value.partition(":")
            if kind.strip() not in ("edge", "edge-pair", "box", "polygon"):
                raise CheckError("%s: unparsed %s marker: %r" % (path, RULE, value))
            points = [(float(x), float(y)) for x, y in COORDINATES.findall(shape)]
            if not points:
                raise CheckError("%s: unparsed %s marker: %r" % (path, RULE, value))
            if kind.strip() == "edge-pair":
                halves = shape.split("|") if "|" in shape else shape.split("/")
                if len(halves) != 2:
                    raise CheckError("%s: unparsed %s marker: %r" % (path, RULE, value))
                shapes = [[(float(x), float(y)) for x, y in COORDINATES.findall(half)] for half in halves]
            else:
                shapes = [points]
            for corners in shapes:
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                markers.append((min(xs), min(ys), max(xs), max(ys)))
    return markers


def main():
    parser = argparse.ArgumentParser(description="M4.S.2 markers against the bank pin gaps")
    parser.add_argument("--lef", required=True, help="LEF of %s" % MACRO)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("markers", nargs="*", help="violations.txt and window*.lyrdb of the drc run")
    arguments = parser.parse_args()

    try:
        if not arguments.markers:
            raise CheckError("no marker files given")
        size, pins, strips = read_lef(arguments.lef)
        banks = read_def(arguments.def_file)
        gaps = pin_gaps(size, pins, strips, banks)

        counted, windows = [], []
        for path in arguments.markers:
            if not os.path.isfile(path):
                raise CheckError("missing marker file %s" % path)
            if path.endswith(".lyrdb"):
                windows.append(read_lyrdb(path))
            else:
                counted.append(read_violations(path))
    except (CheckError, OSError, ValueError) as error:
        print("DRC-PINS FAIL: %s" % error)
        return 1

    print("banks: %d placed, %d signal pins each, %d pin-to-strip gaps under %.0f nm (%s)"
          % (len(banks), len(set(name for name, _ in pins)), len(gaps), SPACING * 1000,
             ", ".join(sorted(set("%.0f nm" % (abs(gap[4] - gap[3]) * 1000) for gap in gaps)))))
    print("read: %d violation lists with %d %s markers, %d window databases with %d"
          % (len(counted), sum(len(markers) for markers in counted), RULE, len(windows),
             sum(len(markers) for markers in windows)))

    # The windows overlap, so a marker near a window's edge is reported by both
    labels = ("pin edge facing the strip", "strip end facing the pin", "gap between pin and strip",
              "not at a bank pin gap")
    columns = []
    unplaced = set()
    for source in (counted, windows):
        distinct = set(tuple(round(value, 4) for value in marker) for markers in source for marker in markers)
        classes = dict((label, 0) for label in labels)
        for marker in distinct:
            label = classify(marker, gaps) or labels[-1]
            classes[label] += 1
            if label == labels[-1]:
                unplaced.add(marker)
        columns.append(classes)
    print("  %-28s %8s %8s" % ("distinct markers", "list", "windows"))
    for label in labels:
        print("  %-28s %8d %8d" % (label, columns[0][label], columns[1][label]))
    for marker in sorted(unplaced)[:20]:
        print("  not placed: %s %.4f %.4f %.4f %.4f" % ((RULE,) + marker))
    total = len(set(tuple(round(value, 4) for value in marker) for markers in counted + windows
                    for marker in markers))

    if unplaced:
        print("DRC-PINS FAIL: %d of %d distinct %s markers lie elsewhere than at a bank pin facing "
              "its own supply strip" % (len(unplaced), total, RULE))
        return 1
    if not total:
        print("DRC-PINS PASS: no %s markers" % RULE)
    else:
        print("DRC-PINS PASS: all %d distinct %s markers lie at a bank pin facing its own supply strip"
              % (total, RULE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
