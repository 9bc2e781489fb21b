#!/usr/bin/env python3
"""Bad input of the scan flush: a copy of a stitched netlist with two chain links swapped.

Takes three scan flops A, B and C in a row of one chain and swaps the scan inputs of B
and C, so B takes its own output and C follows A. B drops out of its chain, which is then
one flop shorter than the scan stage reported.
"""
import re
import sys

CELL = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main(source, target):
    text = open(source).read()
    flops = []
    for match in CELL.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_output = dict((pins["QN"], index) for index, (_, pins) in enumerate(flops) if "QN" in pins)
    by_input = {}
    for index, (_, pins) in enumerate(flops):
        by_input.setdefault(pins.get("SI"), []).append(index)

    # B follows A directly, and C follows B directly
    for index, (match, pins) in enumerate(flops):
        following = by_input.get(pins.get("QN"), [])
        if pins.get("SI") in by_output and len(following) == 1:
            middle, last = index, following[0]
            break
    else:
        sys.exit("no three scan flops in a row found in %s" % source)

    edits = []
    for flop, net in ((middle, flops[last][1]["SI"]), (last, flops[middle][1]["SI"])):
        match = flops[flop][0]
        body = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % net, match.group(0), count=1)
        edits.append((match.start(), match.end(), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(target, "w").write(text)
    print("swapped the scan inputs of %s and %s" % (flops[middle][0].group(2), flops[last][0].group(2)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_flush_swapped_links.py NETLIST COPY")
    main(sys.argv[1], sys.argv[2])
