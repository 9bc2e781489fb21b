#!/usr/bin/env python3
"""Per-instance power of a placed layout, estimated from another layout of the same netlist,
for a drop analysis of a power grid before any routed run.

Usage: grid_power_estimate.py REFERENCE.tsv PLACED.def OUT.tsv [TOTAL_MW]

REFERENCE.tsv is sign-off's power report of instances (instance, cell, ..., total_w) of the
reference layout. An instance of the placed DEF with the same name takes its power; one
that the reference lacks (a buffer or a resized cell of this layout) takes the mean power of
its cell in the reference, or, for a cell the reference never uses, the mean of all
reference instances that are neither banks nor physical cells. Fill, decap and tap cells
take none. With TOTAL_MW, every figure is then scaled so that they add up to it, which
stands in for the clock tree and hold buffers that a placed layout lacks. Writes OUT.tsv in the
reference's columns, with the estimate in total_w and the other power columns 0, and
prints the totals."""
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def read_reference(path):
    power = {}
    by_cell = defaultdict(list)
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        for column in ('instance', 'cell', 'total_w'):
            if column not in header:
                sys.exit(f'grid_power_estimate: {path} has no column {column}')
        index = {name: header.index(name) for name in ('instance', 'cell', 'total_w')}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'grid_power_estimate: unparsed line {number} of {path}')
            name, cell, total = (fields[index[key]] for key in ('instance', 'cell', 'total_w'))
            try:
                watts = float(total)
            except ValueError:
                sys.exit(f'grid_power_estimate: unparsed power on line {number} of {path}')
            power[name] = (cell, watts)
            by_cell[cell].append(watts)
    return header, power, {cell: sum(values) / len(values) for cell, values in by_cell.items()}


def read_components(path):
    """Instance name (escapes dropped, as the power report gives it) and cell of each component."""
    components = []
    with open(path) as stream:
        text = stream.read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        sys.exit(f'grid_power_estimate: {path} has no COMPONENTS section')
    for statement in text[start:end].split(';')[1:]:
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', statement)
        if match:
            components.append((match.group(1).replace('\\', ''), match.group(2)))
    if not components:
        sys.exit(f'grid_power_estimate: {path} lists no component')
    return components


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    reference, placed, out = sys.argv[1:4]
    header, power, cell_mean = read_reference(reference)
    logic = [watts for cell, watts in power.values() if not cell.startswith('fakeram') and not PHYSICAL.match(cell)]
    logic_mean = sum(logic) / len(logic)
    counts = defaultdict(int)
    estimates = []
    for name, cell in read_components(placed):
        if PHYSICAL.match(cell):
            watts, kind = 0.0, 'physical'
        elif name in power and power[name][0] == cell:
            watts, kind = power[name][1], 'same instance'
        elif cell in cell_mean:
            watts, kind = cell_mean[cell], 'mean of its cell'
        else:
            watts, kind = logic_mean, 'mean of all logic'
        counts[kind] += 1
        estimates.append((name, cell, watts))
    total = sum(watts for _, _, watts in estimates)
    scale = float(sys.argv[4]) * 1e-3 / total if len(sys.argv) == 5 else 1.0
    print(f'grid_power_estimate: {total * 1e3:.2f} mW from the reference, scaled by {scale:.4f}')
    total = banks = 0.0
    with open(out, 'w') as stream:
        stream.write('\t'.join(header) + '\n')
        for name, cell, watts in estimates:
            watts *= scale
            total += watts
            if cell.startswith('fakeram'):
                banks += watts
            row = {column: '0.0' for column in header}
            row.update(instance=name, cell=cell, total_w=repr(watts))
            stream.write('\t'.join(row[column] for column in header) + '\n')
    print(f'grid_power_estimate: {total * 1e3:.2f} mW, {banks * 1e3:.2f} mW of it in banks; instances by source: '
          + ', '.join(f'{kind} {count}' for kind, count in sorted(counts.items())))


if __name__ == '__main__':
    main()
