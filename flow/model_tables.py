#!/usr/bin/env python3
"""Setup, hold and clock-to-output tables of a block's Liberty model, listed and replaced.

    model_tables.py arcs MODEL.lib ARCS.tsv
        lists every table that the hand-off measures again: the rise_constraint and
        fall_constraint tables of each setup_rising and hold_rising arc, by related and
        constrained pin transition, and the cell_rise and cell_fall tables of each
        rising_edge arc, late or early (an early arc has an sdf_cond), by input net
        transition and total output net capacitance. A line gives the pin, the kind
        (setup_rising, hold_rising, late or early), the related pin, the table, its two
        indices and the pin's capacitance.

    model_tables.py write MODEL.lib VALUES.tsv OUT.lib
        writes MODEL.lib again with the values of every listed table taken from
        VALUES.tsv (pin, kind, related pin, table, then one row of the table a line: the
        first index, then one value for each second index). Every table of the list must
        have a full set of values, and every value must belong to a table of the list.

The reader knows the layout that the router's model writer gives: one pin group a line
'pin("NAME") {', a timing group with its related_pin, timing_type and sdf_cond lines, and
each table as a group whose values follow on their own lines. Anything else stops it.
"""

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TIMING = re.compile(r'^      timing\(\) \{$')
RELATED = re.compile(r'^        related_pin : "([^"]+)";$')
TYPE = re.compile(r'^        timing_type : (\w+);$')
TABLE = re.compile(r'^        (rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{$')
SDF_COND = re.compile(r'^        sdf_cond : ')
PIN_CAP = re.compile(r'^      capacitance : ([0-9.eE+-]+);$')
TEMPLATE = re.compile(r'^  lu_table_template\((\w+)\) \{$')
VALUES_START = re.compile(r'^ values\(')
CONSTRAINTS = ("setup_rising", "hold_rising")
SHAPES = {
    "constraint": ("related_pin_transition", "constrained_pin_transition"),
    "delay": ("input_net_transition", "total_output_net_capacitance"),
}
NOTE = ("/* Setup, hold and clock-to-output delay tables: the block's own timer on sign-off's "
        "extraction at every point of each table; the rest as the router's model writer gives it. */")


def fail(message):
    sys.exit(f"model_tables: {message}")


def templates(lines):
    found = {}
    name = None
    for line in lines:
        match = TEMPLATE.match(line)
        if match:
            name = match.group(1)
            found[name] = {}
            continue
        if name is None:
            continue
        if line.strip() == "}":
            name = None
            continue
        key, _, value = line.strip().rstrip(";").partition(" : ")
        if value:
            found[name][key] = value
            continue
        match = re.match(r'(index_[12])\("([^"]*)"\)', line.strip().rstrip(";"))
        if match:
            found[name][match.group(1)] = [float(x) for x in match.group(2).split(",")]
    return found


def tables(lines):
    """Yield (key, template, first line of the values, last line of the values, pin capacitance)."""
    pin = related = kind = None
    early = False
    capacitance = ""
    at = 0
    while at < len(lines):
        line = lines[at]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            capacitance = ""
        elif PIN_CAP.match(line):
            capacitance = PIN_CAP.match(line).group(1)
        elif TIMING.match(line):
            related = kind = None
            early = False
        elif RELATED.match(line):
            related = RELATED.match(line).group(1)
        elif TYPE.match(line):
            kind = TYPE.match(line).group(1)
        elif SDF_COND.match(line):
            early = True
        elif TABLE.match(line):
            table, template = TABLE.match(line).groups()
            if table.endswith("constraint") and kind in CONSTRAINTS:
                name = kind
            elif table.startswith("cell_") and kind == "rising_edge":
                name = "early" if early else "late"
            else:
                at += 1
                continue
            if pin is None or related is None:
                fail(f"line {at + 1}: a {table} table outside a pin's timing group with a related pin")
            first = at + 1
            if not VALUES_START.match(lines[first]):
                fail(f"line {first + 1}: no values line at the head of the {table} table of {pin}")
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            if lines[last + 1].strip() != "}":
                fail(f"line {last + 2}: the {table} table of {pin} does not end after its values")
            yield (pin, name, related, table), template, first, last, capacitance
            at = last + 1
        at += 1


def table_values(lines, first, last):
    text = " ".join(line.strip() for line in lines[first:last + 1])
    match = re.fullmatch(r'values\((.*)\);', text.replace("\\", ""))
    if not match:
        fail(f"line {first + 1}: unreadable values")
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(x) for x in row.split(",")] for row in rows]


def read(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    return lines, templates(lines)


def list_arcs(model, out):
    lines, found = read(model)
    count = 0
    with open(out, "w") as stream:
        stream.write("pin\tkind\trelated_pin\ttable\tindex_1\tindex_2\tpin_capacitance\n")
        for key, template, first, last, capacitance in tables(lines):
            shape = found.get(template)
            wanted = SHAPES["constraint" if key[3].endswith("constraint") else "delay"]
            if not shape or (shape.get("variable_1"), shape.get("variable_2")) != wanted:
                fail(f"the {key[3]} table of {key[0]} uses template {template}, not one by {wanted[0]} and {wanted[1]}")
            rows = table_values(lines, first, last)
            if len(rows) != len(shape["index_1"]) or any(len(row) != len(shape["index_2"]) for row in rows):
                fail(f"the {key[3]} table of {key[0]} does not match the size of template {template}")
            if not capacitance:
                fail(f"the pin {key[0]} has no capacitance line")
            index_1 = ",".join(f"{x:g}" for x in shape["index_1"])
            index_2 = ",".join(f"{x:g}" for x in shape["index_2"])
            stream.write("\t".join(key) + f"\t{index_1}\t{index_2}\t{capacitance}\n")
            count += 1
    if not count:
        fail(f"no setup, hold or clock-to-output table in {model}")
    print(f"model_tables: {count} setup, hold and clock-to-output tables in {model}")


def write_model(model, values_path, out):
    lines, found = read(model)
    given = {}
    with open(values_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 or not line.strip() or line.startswith("pin\t"):
                continue
            if len(fields) < 6:
                fail(f"{values_path} line {number}: too few fields")
            key = tuple(fields[:4])
            given.setdefault(key, {})[float(fields[4])] = [float(x) for x in fields[5:]]
    done = set()
    edits = []
    for key, template, first, last, _ in tables(lines):
        shape = found[template]
        rows = given.get(key)
        if rows is None:
            fail(f"no values for the {key[3]} table of {key[0]} ({key[1]}, {key[2]})")
        table = []
        for related in shape["index_1"]:
            row = next((row for index, row in rows.items() if abs(index - related) < 1e-3), None)
            if row is None or len(row) != len(shape["index_2"]):
                fail(f"the {key[3]} table of {key[0]} ({key[1]}) has no full row at first index {related:g}")
            table.append(row)
        if len(rows) != len(shape["index_1"]):
            fail(f"the {key[3]} table of {key[0]} ({key[1]}) has rows at other first indices")
        text = [",".join(f"{value:.2f}" for value in row) for row in table]
        body = [f' values("{text[0]}"' + (",\\" if len(text) > 1 else ");")]
        for at, row in enumerate(text[1:], 1):
            body.append(f' "{row}"' + (",\\" if at < len(text) - 1 else ");"))
        edits.append((first, last, body))
        done.add(key)
    extra = sorted(set(given) - done)
    if extra:
        fail(f"{len(extra)} tables in {values_path} that the model lacks, first {extra[0]}")
    for first, last, body in reversed(edits):
        lines[first:last + 1] = body
    if not lines[0].startswith("/*"):
        fail(f"{model} has no header comment on its first line")
    lines.insert(1, NOTE)
    with open(out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"model_tables: {len(edits)} setup, hold and clock-to-output tables of {model} written to {out}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "arcs":
        list_arcs(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "write":
        write_model(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail("usage: model_tables.py arcs MODEL.lib ARCS.tsv | write MODEL.lib VALUES.tsv OUT.lib")
