#!/usr/bin/env python3
"""Setup and hold tables of a block's Liberty model, listed and replaced.

    model_tables.py arcs MODEL.lib ARCS.tsv
        lists every setup_rising and hold_rising table of the model: pin, timing type,
        related pin, table (rise_constraint or fall_constraint) and the table's two
        indices, related_pin_transition and constrained_pin_transition, in ps.

    model_tables.py write MODEL.lib VALUES.tsv OUT.lib
        writes MODEL.lib again with the values of every listed table taken from
        VALUES.tsv (pin, timing type, related pin, table, then one row of the table a
        line: the related index, then one value for each constrained index). Every
        table of the list must have a full set of values, and every value must belong
        to a table of the list.

The reader knows the layout that the router's model writer gives: one pin group a line
'pin("NAME") {', a timing group with its related_pin and timing_type lines, and each
table as a group whose values follow on their own lines. Anything else stops it.
"""

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TIMING = re.compile(r'^      timing\(\) \{$')
RELATED = re.compile(r'^        related_pin : "([^"]+)";$')
TYPE = re.compile(r'^        timing_type : (\w+);$')
TABLE = re.compile(r'^        (rise_constraint|fall_constraint)\((\w+)\) \{$')
TEMPLATE = re.compile(r'^  lu_table_template\((\w+)\) \{$')
VALUES_START = re.compile(r'^ values\(')
CONSTRAINTS = ("setup_rising", "hold_rising")
NOTE = ("/* Setup and hold tables: the block's own timer on the final parasitics at every point "
        "of each table; the rest as the router's model writer gives it. */")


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
    """Yield (key, template, first line of the values, last line of the values)."""
    pin = related = kind = None
    at = 0
    while at < len(lines):
        line = lines[at]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        elif TIMING.match(line):
            related = kind = None
        elif RELATED.match(line):
            related = RELATED.match(line).group(1)
        elif TYPE.match(line):
            kind = TYPE.match(line).group(1)
        elif TABLE.match(line) and kind in CONSTRAINTS:
            table, template = TABLE.match(line).groups()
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
            yield (pin, kind, related, table), template, first, last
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
        stream.write("pin\ttiming_type\trelated_pin\ttable\trelated_pin_transition\tconstrained_pin_transition\n")
        for key, template, first, last in tables(lines):
            shape = found.get(template)
            if not shape or shape.get("variable_1") != "related_pin_transition" \
                    or shape.get("variable_2") != "constrained_pin_transition":
                fail(f"the {key[3]} table of {key[0]} uses template {template}, not one by related and constrained pin transition")
            rows = table_values(lines, first, last)
            if len(rows) != len(shape["index_1"]) or any(len(row) != len(shape["index_2"]) for row in rows):
                fail(f"the {key[3]} table of {key[0]} does not match the size of template {template}")
            index_1 = ",".join(f"{x:g}" for x in shape["index_1"])
            index_2 = ",".join(f"{x:g}" for x in shape["index_2"])
            stream.write("\t".join(key) + f"\t{index_1}\t{index_2}\n")
            count += 1
    if not count:
        fail(f"no setup or hold table in {model}")
    print(f"model_tables: {count} setup and hold tables in {model}")


def write_model(model, values_path, out):
    lines, found = read(model)
    given = {}
    with open(values_path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 or not line.strip():
                continue
            if len(fields) < 6:
                fail(f"{values_path} line {number}: too few fields")
            key = tuple(fields[:4])
            given.setdefault(key, {})[float(fields[4])] = [float(x) for x in fields[5:]]
    done = set()
    edits = []
    for key, template, first, last in tables(lines):
        shape = found[template]
        rows = given.get(key)
        if rows is None:
            fail(f"no values for the {key[3]} table of {key[0]} ({key[1]}, {key[2]})")
        table = []
        for related in shape["index_1"]:
            row = next((row for index, row in rows.items() if abs(index - related) < 1e-3), None)
            if row is None or len(row) != len(shape["index_2"]):
                fail(f"the {key[3]} table of {key[0]} ({key[1]}) has no full row at related pin transition {related:g}")
            table.append(row)
        if len(rows) != len(shape["index_1"]):
            fail(f"the {key[3]} table of {key[0]} ({key[1]}) has rows at other related pin transitions")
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
    print(f"model_tables: {len(edits)} setup and hold tables of {model} written to {out}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "arcs":
        list_arcs(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "write":
        write_model(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail("usage: model_tables.py arcs MODEL.lib ARCS.tsv | write MODEL.lib VALUES.tsv OUT.lib")
