#!/usr/bin/env python3
"""Bad inputs of the grade match check: writes a copy of one input with one change.

  grade_match_bad.py CASE IN OUT

moved_pin     the first pin rectangle of the LEF moved one pin track (0.048 um) east
moved_bump    the first bump row's x moved one micron
moved_strap   the first supply stripe of the DEF moved one micron (1000 units) east
Prints what was changed.
"""
import re
import sys

case, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")
done = None
for number, line in enumerate(lines):
    if case == "moved_pin" and line.strip().startswith("RECT") and done is None:
        words = line.split()
        x0, x1 = float(words[1]) + 0.048, float(words[3]) + 0.048
        lines[number] = line.replace(f" {words[1]} ", f" {x0:.3f} ", 1).replace(f" {words[3]} ", f" {x1:.3f} ", 1)
        done = f"LEF rectangle on line {number + 1}"
    elif case == "moved_bump" and line.startswith("bump_") and done is None:
        fields = line.split(",")
        fields[2] = f"{float(fields[2]) + 1.0:.3f}"
        lines[number] = ",".join(fields)
        done = f"bump row {fields[0]}"
    elif case == "moved_strap" and "SHAPE STRIPE" in line and done is None:
        match = re.search(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        x0, y0, x1, y1 = (int(v) for v in match.groups())
        lines[number] = line[:match.start()] + f"( {x0 + 1000} {y0} ) ( {x1 + 1000} {y1} )" + line[match.end():]
        done = f"supply stripe on line {number + 1}"
if done is None:
    sys.exit(f"grade_match_bad: nothing to change for {case} in {source}")
open(target, "w").write("\n".join(lines))
print(done)
