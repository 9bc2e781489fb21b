#!/usr/bin/env python3
"""Bad input of the hold compare: a copy of one endpoint list without its worst endpoint."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
if len(lines) < 2 or lines[0] != "endpoint\tslack_ps":
    sys.exit(f"hold_compare_dropped: {source} is no endpoint list")
dropped = lines[1].split("\t")[0]
open(target, "w").write("\n".join(lines[:1] + lines[2:]) + "\n")
print(dropped)
