#!/usr/bin/env python3
"""Small cases of sign-off's count of added cells, from a final DEF with no change of cells.

  frozen_count_case.py CASE IN OUT

tie_connected  one new net on the output of the first tie-high cell whose output has none
comment        one comment line after the VERSION line, and nothing else
Prints what was changed.
"""
import re
import sys

case, source, target = sys.argv[1:4]
text = open(source).read()
if case == "tie_connected":
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    joined = set(re.findall(r"\( (\S+_tie_high) H \)", nets))
    names = [name for name in re.findall(r"^\s+- (spare_\S+_tie_high) ", text, re.M) if name not in joined]
    if not names:
        sys.exit("frozen_count_case: no tie-high cell with a free output")
    count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
    text = text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
    text = text.replace("\nEND NETS", f"\n    - frozen_case_tie ( {names[0]} H ) + USE SIGNAL ;\nEND NETS", 1)
    print(f"{names[0]} H on the new net frozen_case_tie")
elif case == "comment":
    text = text.replace("VERSION 5.8 ;\n", "VERSION 5.8 ;\n# the only difference from the start\n", 1)
    print("one comment line")
else:
    sys.exit(f"frozen_count_case: no case {case}")
open(target, "w").write(text)
