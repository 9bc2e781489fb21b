#!/usr/bin/env python3
"""Bad input of the views check: a copy of a Liberty model wrong at the last index alone.

Adds 10 ps to the last entry (the last related pin transition by the last constrained
pin transition) of the fall hold table of dl_ready, and to no other entry, so that the
table agrees with the block at zero slew and is wrong only at its far corner.
"""
import re
import sys

PORT = "dl_ready"
SHIFT = 10.0


def main(source, target):
    text = open(source).read()
    pin = text.index('pin("%s")' % PORT)
    hold = text.index("timing_type : hold_rising;", pin)
    table = re.compile(r'fall_constraint\((\w+)\) \{\s*values\((.*?)\);', re.S).search(text, hold)
    if table is None or text.rfind('pin("', 0, table.start()) != pin:
        sys.exit("views_changed_last: no fall hold table of %s in %s" % (PORT, source))
    template = re.search(r'lu_table_template\(%s\) \{(.*?)\}' % table.group(1), text, re.S)
    if template is None:
        sys.exit("views_changed_last: no template %s in %s" % (table.group(1), source))
    index_1 = re.search(r'index_1\("([^"]*)"\)', template.group(1)).group(1).split(",")
    index_2 = re.search(r'index_2\("([^"]*)"\)', template.group(1)).group(1).split(",")
    last = re.compile(r'(-?[0-9.]+)"\s*$').search(table.group(2))
    if last is None:
        sys.exit("views_changed_last: unreadable values in the fall hold table of %s" % PORT)
    old = float(last.group(1))
    new = "%.2f" % (old + SHIFT)
    at = table.start(2) + last.start(1)
    open(target, "w").write(text[:at] + new + text[at + len(last.group(1)):])
    print("%s/fall@%s,%s hold from %s to %s ps, the table's last entry alone"
          % (PORT, index_1[-1], index_2[-1], last.group(1), new))


if __name__ == "__main__":
    main(*sys.argv[1:])
