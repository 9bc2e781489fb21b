#!/usr/bin/env python3
"""Hold slack on the flow's extraction against sign-off's, endpoint by endpoint."""
import argparse
import hashlib
import json
import math
import sys


# Exit 1 only where an input can't be read or the lists don't hold the same endpoints. A
# difference over the bound is judged in the verdict line, not by the exit status.
def fail(message):
    print(f"hold_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    if not lines or lines[0] != "endpoint\tslack_ps":
        fail(f"{path} does not start with the header 'endpoint<TAB>slack_ps'")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path} line {number}: {len(fields)} fields, not 2")
        endpoint, text = fields
        try:
            slack = float(text)
        except ValueError:
            fail(f"{path} line {number}: slack '{text}' is not a number")
        if not math.isfinite(slack):
            fail(f"{path} line {number}: slack '{text}' is not finite")
        if endpoint in slacks:
            fail(f"{path} line {number}: {endpoint} is listed twice")
        slacks[endpoint] = slack
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def missing(names, source, target):
    shown = ", ".join(sorted(names)[:5]) + (", ..." if len(names) > 5 else "")
    count = f"1 endpoint of {source} is" if len(names) == 1 else f"{len(names)} endpoints of {source} are"
    fail(f"{count} missing from {target}: {shown}")


def signoff_figure(path, corner, layout):
    """Sign-off's own worst hold in the func mode, in ps, and whether it is of this layout."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"can't read sign-off's report {path}: {error}")
    key = f"hold_slack_func_{corner}_ns"
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"sign-off's report {path} has no figure {key}")
    of = ""
    if layout:
        try:
            digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
        except OSError as error:
            fail(f"can't read the layout {layout}: {error.strerror}")
        same = digest in report.get("inputs", {}).values()
        of = ", of this layout" if same else ", of ANOTHER layout than the one compared"
    return key, value, of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="TSV on the final stage's extraction")
    parser.add_argument("signoff", help="TSV on sign-off's extraction")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--bound", type=float, default=2.0, help="ps")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--signoff-report", help="sign-off's report.json, for its own figure")
    parser.add_argument("--layout", help="the final DEF timed, to tell whether sign-off's report is of it")
    args = parser.parse_args()

    flow = read_slacks(args.flow)
    signoff = read_slacks(args.signoff)
    only_flow = flow.keys() - signoff.keys()
    only_signoff = signoff.keys() - flow.keys()
    if only_flow:
        missing(only_flow, "the flow's extraction", "sign-off's")
    if only_signoff:
        missing(only_signoff, "sign-off's extraction", "the flow's")
    if len(flow) < args.count:
        fail(f"only {len(flow)} endpoints are timed, fewer than {args.count}")

    # The union, since an endpoint that sign-off's extraction makes tighter can lie well
    # outside the flow's worst endpoints, and the worst of one list alone would miss it
    flow_worst = sorted(flow, key=lambda endpoint: (flow[endpoint], endpoint))[:args.count]
    signoff_worst = sorted(signoff, key=lambda endpoint: (signoff[endpoint], endpoint))[:args.count]
    table = sorted(set(flow_worst) | set(signoff_worst),
                   key=lambda endpoint: (min(flow[endpoint], signoff[endpoint]), endpoint))
    differences = {endpoint: signoff[endpoint] - flow[endpoint] for endpoint in flow}
    width = max(len("endpoint"), max(len(endpoint) for endpoint in table))

    print(f"Hold compare: {args.corner}, func mode, {len(table)} endpoints: the {args.count} worst on the flow's "
          f"extraction and the {args.count} worst on sign-off's, of {len(flow)}")
    print("worst_of: the list whose worst endpoints hold it; diff_ps: sign-off's extraction minus the flow's")
    print(f"{'rank':>4}  {'endpoint':<{width}}  {'flow_ps':>9}  {'signoff_ps':>10}  {'diff_ps':>8}  worst_of")
    for rank, endpoint in enumerate(table, start=1):
        lists = [name for name, worst in (("flow", flow_worst), ("signoff", signoff_worst)) if endpoint in worst]
        mark = "  over" if abs(differences[endpoint]) > args.bound else ""
        print(f"{rank:>4}  {endpoint:<{width}}  {flow[endpoint]:>9.3f}  {signoff[endpoint]:>10.3f}  "
              f"{differences[endpoint]:>8.3f}  {'both' if len(lists) == 2 else lists[0]}{mark}")

    largest = max(table, key=lambda endpoint: (abs(differences[endpoint]), endpoint))
    mean = sum(differences[endpoint] for endpoint in table) / len(table)
    mean_size = sum(abs(differences[endpoint]) for endpoint in table) / len(table)
    over = [endpoint for endpoint in table if abs(differences[endpoint]) > args.bound]
    print(f"Largest difference: {differences[largest]:.3f} ps at {largest}")
    print(f"Mean difference: {mean:.3f} ps (mean size {mean_size:.3f} ps)")
    print(f"Over {args.bound:g} ps: {len(over)} of {len(table)} endpoints")
    print(f"All {len(flow)} endpoints, beyond the table: mean difference "
          f"{sum(differences.values()) / len(differences):.3f} ps, "
          f"{sum(abs(value) > args.bound for value in differences.values())} over {args.bound:g} ps")

    worst_flow, worst_signoff = flow_worst[0], signoff_worst[0]
    print(f"Worst hold slack: flow's extraction {flow[worst_flow]:.3f} ps at {worst_flow}; "
          f"sign-off's extraction {signoff[worst_signoff]:.3f} ps at {worst_signoff}")
    if args.signoff_report:
        key, value, of = signoff_figure(args.signoff_report, args.corner, args.layout)
        print(f"Sign-off's own figure, for comparison only: {key} {value} ({value * 1000:.3f} ps{of})")

    if over:
        print(f"Verdict: OVER the {args.bound:g} ps bound: {len(over)} of {len(table)} endpoints differ by more "
              f"than {args.bound:g} ps, the largest by {differences[largest]:.3f} ps")
    else:
        print(f"Verdict: within the {args.bound:g} ps bound: no endpoint of the {len(table)} differs by more "
              f"than {args.bound:g} ps (largest {differences[largest]:.3f} ps)")


if __name__ == "__main__":
    main()
