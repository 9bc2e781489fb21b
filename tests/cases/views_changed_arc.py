#!/usr/bin/env python3
"""Bad input of the views check: a copy of a Liberty model with one setup value moved.

Adds 10 ps to the first entry (zero clock and data slew) of the rise setup table of
ev_data[0], an arc that the check compares with the timer.
"""
import re
import sys

PORT = "ev_data[0]"
SHIFT = 10.0


def main(source, target):
    text = open(source).read()
    pin = text.index('pin("%s")' % PORT)
    setup = text.index("timing_type : setup_rising;", pin)
    table = re.compile(r'rise_constraint\([^)]*\) \{\s*values\("(-?[0-9.]+)').search(text, setup)
    if table is None or text.rfind('pin("', 0, table.start()) != pin:
        sys.exit("views_changed_arc: no rise setup table of %s in %s" % (PORT, source))
    old = float(table.group(1))
    new = "%g" % (old + SHIFT)
    open(target, "w").write(text[:table.start(1)] + new + text[table.end(1):])
    print("%s setup rise at zero slew from %s to %s ps" % (PORT, table.group(1), new))


if __name__ == "__main__":
    main(*sys.argv[1:])
