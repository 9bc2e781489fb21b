#!/usr/bin/env python3
"""Bad input of the views check: a copy of the LEF abstract with one pin moved.

Moves the shape of dl_ready one M5 track (0.048 um) to the east along the south edge.
"""
import re
import sys

PORT = "dl_ready"
STEP = 0.048


def main(source, target):
    text = open(source).read()
    start = text.index("  PIN %s\n" % PORT)
    end = text.index("  END %s\n" % PORT, start)
    rect = re.compile(r"RECT (\S+) (\S+) (\S+) (\S+) ;").search(text, start, end)
    if rect is None:
        sys.exit("views_moved_pin: no shape of %s in %s" % (PORT, source))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = "RECT %.3f %.3f %.3f %.3f ;" % (x0 + STEP, y0, x1 + STEP, y1)
    open(target, "w").write(text[:rect.start()] + moved + text[rect.end():])
    print("%s moved from x = %.3f to %.3f um" % (PORT, x0, x0 + STEP))


if __name__ == "__main__":
    main(*sys.argv[1:])
