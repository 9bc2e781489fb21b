#!/usr/bin/env python3
"""The 1.4 GHz grade held to the 1.25 GHz grade where it must drop into the same place.

  grade_match.py LEF REF_LEF BUMPS REF_BUMPS DEF REF_DEF

lef   the grade's LEF abstract against release 1.5's: the same SIZE, and every pin with the
      same direction, use, layers and rectangles (the obstructions may differ)
bumps the grade's bump map against the 1.25 GHz grade's, line for line
grid  the supply nets of the grade's final DEF against those of the 1.25 GHz grade's:
      every special wire, via and stripe the same, in the same order

Each item prints PASS or FAIL with the first difference; the exit status is 1 if any
fails or if a file is missing or holds no pin, bump or supply wire.
"""
import re
import sys


def lef_abstract(path):
    """SIZE and the pins of the macro: name -> (direction, use, [(layer, rect), ...])"""
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:4])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(words[1:5])))
    return size, pins


def check_lef(path, ref):
    size, pins = lef_abstract(path)
    ref_size, ref_pins = lef_abstract(ref)
    if size is None or ref_size is None or not pins or not ref_pins:
        return False, f"{path} or {ref} has no SIZE or no pin"
    if size != ref_size:
        return False, f"SIZE {size} against {ref_size}"
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    if missing or extra:
        return False, f"pins missing {missing[:3]}, pins added {extra[:3]}"
    for name in sorted(ref_pins):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != ref_pins[name][key]:
                return False, f"pin {name} differs in {key}: {pins[name][key]} against {ref_pins[name][key]}"
    return True, f"SIZE {size}, {len(pins)} pins equal"


def check_bumps(path, ref):
    lines = [l for l in open(path) if not l.startswith("#")]
    ref_lines = [l for l in open(ref) if not l.startswith("#")]
    if len(ref_lines) < 2:
        return False, f"{ref} holds no bump"
    for number, (a, b) in enumerate(zip(lines, ref_lines), 1):
        if a != b:
            return False, f"row {number} differs: {a.strip()} against {b.strip()}"
    if len(lines) != len(ref_lines):
        return False, f"{len(lines)} rows against {len(ref_lines)}"
    return True, f"{len(lines) - 1} rows equal"


def supply_wires(path):
    wires = []
    inside = False
    with open(path) as d:
        for line in d:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                wires.append(line.strip())
    return wires


def check_grid(path, ref):
    wires = supply_wires(path)
    ref_wires = supply_wires(ref)
    shapes = sum(1 for w in ref_wires if re.search(r"\bM[0-9]\b", w))
    if not shapes:
        return False, f"{ref} holds no supply wire"
    for number, (a, b) in enumerate(zip(wires, ref_wires), 1):
        if a != b:
            return False, f"supply statement {number} differs: {a[:80]} against {b[:80]}"
    if len(wires) != len(ref_wires):
        return False, f"{len(wires)} supply statements against {len(ref_wires)}"
    return True, f"{len(wires)} supply statements equal, {shapes} with wires"


def main(argv):
    if len(argv) != 7:
        print(__doc__)
        return 2
    failed = False
    for item, check, path, ref in (("lef", check_lef, argv[1], argv[2]),
                                   ("bumps", check_bumps, argv[3], argv[4]),
                                   ("grid", check_grid, argv[5], argv[6])):
        try:
            ok, detail = check(path, ref)
        except OSError as error:
            ok, detail = False, str(error)
        print(f"{'PASS' if ok else 'FAIL'} grade_{item}: {path} against {ref}: {detail}")
        failed |= not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
