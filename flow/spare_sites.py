#!/usr/bin/env python3
"""Centres of the spare cell modules, from the placed cells of the spare stage.

Reads a JSON file with the core, the keep-outs around the banks, the logic cells, the core
flip-flops, the register groups that get modules of their own, the reach and the number of
modules, and writes one line for each module centre: name, kind, x and y in um.
"""

import json
import sys

BIN = 3.0
ROUNDS = 30


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clear_of(point, core, keepouts, margin):
    """The nearest point to this one inside the core and outside every keep-out."""
    def free(p):
        return (core[0] + margin <= p[0] <= core[2] - margin and core[1] + margin <= p[1] <= core[3] - margin
                and not any(x0 - margin < p[0] < x1 + margin and y0 - margin < p[1] < y1 + margin
                            for x0, y0, x1, y1 in keepouts))
    x = min(max(point[0], core[0] + margin), core[2] - margin)
    y = min(max(point[1], core[1] + margin), core[3] - margin)
    candidates = [(x, y)]
    for x0, y0, x1, y1 in keepouts:
        candidates += [(x0 - margin, y), (x1 + margin, y), (x, y0 - margin), (x, y1 + margin)]
    candidates += [(cx, cy) for cx, _ in candidates for _, cy in candidates]
    candidates = [c for c in candidates if free(c)]
    if not candidates:
        sys.exit("spare_sites: no free place near (%.1f, %.1f)" % point)
    return min(candidates, key=lambda c: manhattan(c, point))


def anchor_sites(group, reach):
    """Modules along a register group, one for each stretch of at most the reach."""
    points = sorted(group["points"])
    sites = []
    stretch = []
    for point in points:
        if stretch and point[0] - stretch[0][0] > reach:
            sites.append(stretch)
            stretch = []
        stretch.append(point)
    if stretch:
        sites.append(stretch)
    centres = []
    for stretch in sites:
        x = sum(p[0] for p in stretch) / len(stretch)
        if group.get("side") == "above":
            y = max(p[1] for p in stretch) + group.get("offset", 1.0)
        else:
            y = sum(p[1] for p in stretch) / len(stretch)
        centres.append((x, y))
    return centres


def density_bins(cells):
    bins = {}
    for x, y, area in cells:
        key = (int(x // BIN), int(y // BIN))
        bins[key] = bins.get(key, 0.0) + area
    return [((i + 0.5) * BIN, (j + 0.5) * BIN, w) for (i, j), w in sorted(bins.items())]


def spread(bins, fixed, count):
    """Weighted k-means over the cell area, with the anchored modules held in place."""
    centres = list(fixed)
    # Seeding: each new centre where area lies farthest from those already chosen
    for _ in range(count):
        best = max(bins, key=lambda b: b[2] * min(manhattan(b, c) for c in centres) ** 2 if centres else b[2])
        centres.append((best[0], best[1]))
    moving = list(range(len(fixed), len(centres)))
    for _ in range(ROUNDS):
        sums = {i: [0.0, 0.0, 0.0] for i in moving}
        for x, y, w in bins:
            nearest = min(range(len(centres)), key=lambda i: (x - centres[i][0]) ** 2 + (y - centres[i][1]) ** 2)
            if nearest in sums:
                sums[nearest][0] += x * w
                sums[nearest][1] += y * w
                sums[nearest][2] += w
        for i in moving:
            if sums[i][2] > 0:
                centres[i] = (sums[i][0] / sums[i][2], sums[i][1] / sums[i][2])
    return centres[len(fixed):]


def main():
    job = json.load(open(sys.argv[1]))
    core = job["core"]
    keepouts = job["keepouts"]
    reach = job["reach"]
    margin = job.get("margin", 1.0)
    flops = [tuple(f) for f in job["flops"]]

    modules = []
    for group in job["anchors"]:
        for centre in anchor_sites(group, reach):
            modules.append({"kind": group["name"], "centre": clear_of(centre, core, keepouts, margin)})

    density_count = max(0, job["modules"] - len(modules))
    for centre in spread(density_bins(job["cells"]), [m["centre"] for m in modules], density_count):
        modules.append({"kind": "density", "centre": clear_of(centre, core, keepouts, margin)})

    # Reach: a module at the uncovered flip-flops nearest the worst one, until none is left
    while True:
        def distance(f):
            return min(manhattan(f, m["centre"]) for m in modules)
        worst = max(flops, key=distance)
        if distance(worst) <= reach:
            break
        cluster = [f for f in flops if manhattan(f, worst) <= reach and distance(f) > reach]
        centre = (sum(f[0] for f in cluster) / len(cluster), sum(f[1] for f in cluster) / len(cluster))
        centre = clear_of(centre, core, keepouts, margin)
        if manhattan(centre, worst) > reach:
            centre = clear_of(worst, core, keepouts, margin)
        modules.append({"kind": "reach", "centre": centre})
        if len(modules) > 10 * job["modules"]:
            sys.exit("spare_sites: the reach cannot be met with %d modules" % len(modules))

    modules.sort(key=lambda m: (round(m["centre"][1], 3), round(m["centre"][0], 3)))
    worst = max(min(manhattan(f, m["centre"]) for m in modules) for f in flops) if flops else 0.0
    with open(sys.argv[2], "w") as out:
        for i, m in enumerate(modules):
            out.write("spare_%02d %s %.3f %.3f\n" % (i, m["kind"], m["centre"][0], m["centre"][1]))
    kinds = {}
    for m in modules:
        kinds[m["kind"]] = kinds.get(m["kind"], 0) + 1
    print("Spares: %d modules (%s), worst flip-flop distance %.1f um of %.1f" % (
        len(modules), ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items())), worst, reach))


if __name__ == "__main__":
    main()
