#!/usr/bin/env python3
"""Current of each bump at the workload's power, each instance drawing from the nearest bump
of each rail.

Usage: bump_currents.py BUMPS.csv FINAL.def INSTANCES.tsv [--scale SCALE] [--lef LEF ...]

INSTANCES.tsv is sign-off's power report of instances (instance, cell, ..., total_w) and
FINAL.def the layout it was measured on, whose masters' sizes the LEFs give. Each
instance's current, its power at 0.70 V, is counted against the bump of each rail
nearest its centre. That is a first-order split:
the grid's own solver shares a load between bumps by resistance, so bumps far from every
load take a little more than this, and the nearest ones a little less. SCALE multiplies
the power (1.25 for 1.25 times the workload's). Prints each bump's current in mA and share
of its rail, and fails on an instance of the report that the DEF lacks."""
import argparse
import csv
import re
import sys
from collections import defaultdict

SUPPLY_VOLTS = 0.70


def read_bumps(path):
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith('#')]
    bumps = []
    for row in csv.DictReader(rows):
        try:
            bumps.append((row['bump'], row['net'], float(row['x_um']), float(row['y_um'])))
        except (KeyError, ValueError):
            sys.exit(f'bump_currents: unreadable bump line in {path}: {row}')
    if not bumps:
        sys.exit(f'bump_currents: {path} lists no bump')
    return bumps


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                start = re.match(r'\s*MACRO\s+(\S+)\s*$', line)
                size = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if start:
                    macro = start.group(1)
                elif size and macro:
                    sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_centres(path, sizes):
    """Centre of each placed component, from its origin and its master's size."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if not units or start < 0 or end < 0:
        sys.exit(f'bump_currents: {path} has no units or no COMPONENTS section')
    scale = float(units.group(1))
    centres = {}
    for statement in text[start:end].split(';')[1:]:
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f'bump_currents: no LEF gives the size of {master}')
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            centres[name.replace('\\', '')] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
    return centres


def main():
    parser = argparse.ArgumentParser(description='Current of each bump at the workload\'s power')
    parser.add_argument('bumps')
    parser.add_argument('def_file')
    parser.add_argument('instances')
    parser.add_argument('--scale', type=float, default=1.0)
    parser.add_argument('--lef', nargs='+', default=[])
    args = parser.parse_args()
    bumps = read_bumps(args.bumps)
    centres = read_centres(args.def_file, read_sizes(args.lef))
    scale = args.scale
    current = defaultdict(float)
    total_w = 0.0
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter='\t')
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row['total_w']) * scale
                name = row['instance']
            except (KeyError, TypeError, ValueError):
                sys.exit(f'bump_currents: unparsed line {number} of {args.instances}')
            if watts == 0:
                continue
            if name not in centres:
                sys.exit(f'bump_currents: instance {name} of {args.instances} is not placed in {args.def_file}')
            x, y = centres[name]
            total_w += watts
            for net in ('VDD', 'VSS'):
                nearest = min((bump for bump in bumps if bump[1] == net), key=lambda bump: abs(bump[2] - x) + abs(bump[3] - y))
                current[nearest[0]] += watts / SUPPLY_VOLTS
    print(f'# {total_w * 1e3:.2f} mW at {SUPPLY_VOLTS:.2f} V, {total_w / SUPPLY_VOLTS * 1e3:.1f} mA a rail')
    print('bump,net,x_um,y_um,current_ma,share_pct')
    for name, net, x, y in bumps:
        rail = sum(current[bump[0]] for bump in bumps if bump[1] == net)
        print(f'{name},{net},{x:.3f},{y:.3f},{current[name] * 1e3:.1f},{100 * current[name] / rail:.1f}')


if __name__ == '__main__':
    main()
