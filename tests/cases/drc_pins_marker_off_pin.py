#!/usr/bin/env python3
"""Bad input of the drc pin check: a copy of the drc run's violations.txt with one M4.S.2
marker moved 0.48 um along its track, away from the gap between a bank pin and a strip.
"""
import sys

RULE = "M4.S.2"
SHIFT = 0.48


def main(source, target):
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == RULE:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[index] = "%s %g %g %g %g" % (RULE, x1 - SHIFT, y1, x2 - SHIFT, y2)
            break
    else:
        sys.exit("no %s marker in %s" % (RULE, source))
    open(target, "w").write("\n".join(lines) + "\n")
    print("moved the %s marker at (%g, %g) to (%g, %g)" % (RULE, x1, y1, x1 - SHIFT, y1))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: drc_pins_marker_off_pin.py VIOLATIONS COPY")
    main(sys.argv[1], sys.argv[2])
