#!/usr/bin/env python3
"""Bad input of the views check: a copy of a Liberty model with one clock to output arc moved.

Adds 10 ps to the zero-slew row of the late fall table of prdata[0] (the rising_edge
group without an sdf_cond), which the check reads between that table's own load points.
"""
import re
import sys

PORT = "prdata[0]"
SHIFT = 10.0


def main(source, target):
    text = open(source).read()
    pin = text.index('pin("%s")' % PORT)
    end = text.find('pin("', pin + 1)
    end = len(text) if end < 0 else end
    for group in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[pin:end], re.S):
        body = group.group(1)
        if "timing_type : rising_edge;" not in body or "sdf_cond" in body:
            continue
        table = re.search(r'cell_fall\([^)]*\) \{\s*values\("([^"]*)"', body)
        if table is None:
            break
        values = table.group(1).split(",")
        moved = ",".join("%g" % (float(value) + SHIFT) for value in values)
        start = pin + group.start(1) + table.start(1)
        stop = pin + group.start(1) + table.end(1)
        open(target, "w").write(text[:start] + moved + text[stop:])
        print("%s late fall clock to output at zero slew %s ps higher, from %s" % (PORT, SHIFT, table.group(1)))
        return
    sys.exit("views_changed_output: no late fall table of %s in %s" % (PORT, source))


if __name__ == "__main__":
    main(*sys.argv[1:])
