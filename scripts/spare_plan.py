#!/usr/bin/env python3
"""Spare cell cluster plan"""

import argparse
import bisect
import sys

import numpy as np

# Cluster contents: role, master, tie net of its inputs, row of the cluster (0 lower, 1 upper)
LIBRARY = "ASAP7_75t_R"
CLUSTER = [
    ("tielo0", "TIELOx1", "tie_lo0", 0),
    ("sdff0", "SDFHx1", "tie_lo0", 0),
    ("sdff1", "SDFHx1", "tie_lo0", 0),
    ("nand0", "NAND2x1", "tie_lo1", 0),
    ("nand1", "NAND2x1", "tie_lo1", 0),
    ("nand2", "NAND2x1", "tie_lo1", 0),
    ("inv0", "INVx1", "tie_lo1", 0),
    ("inv1", "INVx1", "tie_lo1", 0),
    ("inv2", "INVx1", "tie_lo1", 0),
    ("tiehi0", "TIEHIx1", "tie_hi0", 1),
    ("dff0", "DFFHQNx1", "tie_lo0", 1),
    ("dff1", "DFFHQNx1", "tie_lo0", 1),
    ("nor0", "NOR2x1", "tie_hi0", 1),
    ("nor1", "NOR2x1", "tie_hi0", 1),
    ("nor2", "NOR2x1", "tie_hi0", 1),
    ("ao0", "AO21x1", "tie_lo1", 1),
    ("oa0", "OA21x2", "tie_hi0", 1),
    ("xor0", "XOR2x1", "tie_hi0", 1),
    ("buf0", "BUFx2", "tie_hi0", 1),
    ("tielo1", "TIELOx1", "tie_lo1", 1),
]
TIE_CELLS = {"TIELOx1", "TIEHIx1"}


def read_geometry(path):
    geometry = {"row": [], "macro": [], "hard": [], "soft": [], "region": [], "cell": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "dbu":
                    geometry["dbu"] = int(words[1])
                elif kind == "core":
                    geometry["core"] = tuple(int(word) for word in words[1:5])
                elif kind == "row":
                    geometry["row"].append((int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                            words[5], int(words[6])))
                elif kind == "width":
                    geometry.setdefault("width", {})[words[1]] = int(words[2])
                elif kind in geometry:
                    geometry[kind].append(tuple(int(word) for word in words[1:5]))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                sys.exit(f"spare plan: FAIL, cannot parse line {number} of {path}: {error}")
    for key in ("dbu", "core", "width"):
        if key not in geometry:
            sys.exit(f"spare plan: FAIL, no {key} record in {path}")
    if not geometry["row"]:
        sys.exit(f"spare plan: FAIL, no rows in {path}")
    return geometry


def subtract(intervals, start, end):
    """Take [start, end) out of a sorted list of disjoint intervals."""
    result = []
    for low, high in intervals:
        if high <= start or low >= end:
            result.append((low, high))
            continue
        if low < start:
            result.append((low, start))
        if high > end:
            result.append((end, high))
    return result


def row_intervals(geometry, row, kinds):
    y_low, y_high, x_low, x_high = row[:4]
    intervals = [(x_low, x_high)]
    for kind in kinds:
        for box in geometry[kind]:
            if box[1] < y_high and box[3] > y_low:
                intervals = subtract(intervals, box[0], box[2])
    return intervals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--reach", type=float, required=True, help="worst Manhattan distance to a cluster, um")
    parser.add_argument("--margin", type=float, default=2.0, help="reach kept back for cells between samples, um")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along a row, um")
    arguments = parser.parse_args()

    geometry = read_geometry(arguments.geometry)
    dbu = geometry["dbu"]
    widths = geometry["width"]
    for _, master, _, _ in CLUSTER:
        if f"{master}_{LIBRARY}" not in widths:
            sys.exit(f"spare plan: FAIL, no width for {master}_{LIBRARY}")
    row_width = [sum(widths[f"{master}_{LIBRARY}"] for _, master, _, row in CLUSTER if row == side)
                 for side in (0, 1)]
    cluster_width = max(row_width)
    radius = (arguments.reach - arguments.margin) * dbu

    # Rows with the spans where standard cells can go, and the spans free for a cluster
    rows = sorted(geometry["row"])
    cover = [row_intervals(geometry, row, ("macro", "hard")) for row in rows]
    free = [row_intervals(geometry, row, ("macro", "hard", "soft", "region", "cell")) for row in rows]
    row_height = rows[0][1] - rows[0][0]
    print(f"spare plan: {len(rows)} rows, cluster {cluster_width / dbu:.3f} um by two rows, "
          f"reach {arguments.reach} um less {arguments.margin} um")

    # Sample points over every row's cell spans
    step = int(round(arguments.step * dbu))
    samples = []
    for index in range(len(rows)):
        y_centre = (rows[index][0] + rows[index][1]) // 2
        for low, high in cover[index]:
            for x in range(low + step // 2, high, step):
                samples.append((x, y_centre))
    if not samples:
        sys.exit("spare plan: FAIL, no row span to cover")
    sample_x = np.array([sample[0] for sample in samples], dtype=np.int64)
    sample_y = np.array([sample[1] for sample in samples], dtype=np.int64)
    print(f"spare plan: {len(samples)} sample points")

    # Pairs of row segments, one on top of the other, that a cluster can span
    row_y = [row[0] for row in rows]
    pairs = []
    for index, lower in enumerate(rows):
        first = bisect.bisect_left(row_y, lower[1])
        last = bisect.bisect_right(row_y, lower[1])
        for above in range(first, last):
            upper = rows[above]
            if upper[2] < lower[3] and upper[3] > lower[2] and upper[5] == lower[5]:
                pairs.append((lower[0], index, above))
    pairs.sort()
    pair_y = [pair[0] for pair in pairs]
    placed = []

    def find_site(target_x, target_y, search):
        """Nearest two-row spot for a cluster to a target, within a search distance."""
        best = None
        first = bisect.bisect_left(pair_y, target_y - search - row_height)
        last = bisect.bisect_right(pair_y, target_y + search)
        for _, index, above in pairs[first:last]:
            lower = rows[index]
            site = lower[5]
            y_centre = lower[1]
            for low_a, high_a in free[index]:
                for low_b, high_b in free[above]:
                    low = max(low_a, low_b)
                    high = min(high_a, high_b)
                    if high - low < cluster_width:
                        continue
                    origin = lower[2]
                    x = min(max(target_x - cluster_width // 2, low), high - cluster_width)
                    x = origin + ((x - origin + site - 1) // site) * site
                    if x + cluster_width > high:
                        x -= site
                    if x < low:
                        continue
                    distance = abs(x + cluster_width // 2 - target_x) + abs(y_centre - target_y)
                    if distance <= search and (best is None or distance < best[0]):
                        best = (distance, (index, above), x)
        return best

    def occupy(segments, x):
        for segment in segments:
            free[segment] = subtract(free[segment], x, x + cluster_width)
        box = (x, rows[segments[0]][0], x + cluster_width, rows[segments[1]][1])
        placed.append((segments, x, box))

    def distances(box):
        dx = np.maximum(np.maximum(box[0] - sample_x, sample_x - box[2]), 0)
        dy = np.maximum(np.maximum(box[1] - sample_y, sample_y - box[3]), 0)
        return dx + dy

    # Clusters on a diagonal lattice whose diamonds of the reach radius tile the core
    core = geometry["core"]
    pitch = int(radius)
    for j in range((core[3] - core[1]) // pitch + 2):
        y = core[1] + j * pitch
        for i in range((core[2] - core[0]) // (2 * pitch) + 2):
            x = core[0] + (j % 2) * pitch + 2 * i * pitch
            spot = find_site(x, y, pitch // 2)
            if spot is not None:
                occupy(spot[1], spot[2])
    print(f"spare plan: {len(placed)} clusters on the lattice at a pitch of {pitch / dbu:.1f} um")

    # Add clusters where samples are still out of reach, worst first
    nearest = np.full(len(samples), np.iinfo(np.int64).max)
    for _, _, box in placed:
        nearest = np.minimum(nearest, distances(box))
    added = 0
    while True:
        worst = int(np.argmax(nearest))
        if nearest[worst] <= radius:
            break
        spot = find_site(int(sample_x[worst]), int(sample_y[worst]), int(radius))
        if spot is None:
            sys.exit(f"spare plan: FAIL, no room for a cluster within reach of "
                     f"({sample_x[worst] / dbu:.2f}, {sample_y[worst] / dbu:.2f}) um")
        occupy(spot[1], spot[2])
        nearest = np.minimum(nearest, distances(placed[-1][2]))
        added += 1
    print(f"spare plan: {added} clusters added for points out of reach")

    # Drop clusters whose every point is in reach of another, those that reach the fewest points first
    covered = np.array([distances(box) <= radius for _, _, box in placed])
    count = covered.sum(axis=0)
    keep = [True] * len(placed)
    for k in sorted(range(len(placed)), key=lambda k: (int(covered[k].sum()), k)):
        if covered[k].any() and count[covered[k]].min() < 2:
            continue
        keep[k] = False
        count -= covered[k]
    placed = [cluster for cluster, kept in zip(placed, keep) if kept]
    print(f"spare plan: {keep.count(False)} clusters dropped as covered by others")

    nearest = np.full(len(samples), np.iinfo(np.int64).max)
    for _, _, box in placed:
        nearest = np.minimum(nearest, distances(box))
    print(f"spare plan: {len(placed)} clusters, worst sample {nearest.max() / dbu:.2f} um from a cluster")

    # Cells of each cluster, numbered from the south-west
    placed.sort(key=lambda cluster: (cluster[2][1], cluster[2][0]))
    area = 0
    with open(arguments.output, "w") as handle:
        for number, (segments, x, _) in enumerate(placed):
            cursor = [x, x]
            for role, master, tie, side in CLUSTER:
                row = rows[segments[side]]
                name = f"{master}_{LIBRARY}"
                kind = "tie" if master in TIE_CELLS else "cell"
                handle.write(f"{kind} spare_c{number:03d}_{role} {name} {cursor[side]} {row[0]} {row[4]} "
                             f"spare_c{number:03d}_{tie}\n")
                cursor[side] += widths[name]
                area += widths[name] * row_height
    print(f"spare plan: {len(placed) * len(CLUSTER)} cells, {area / dbu / dbu:.2f} um2, written to {arguments.output}")


if __name__ == "__main__":
    main()
