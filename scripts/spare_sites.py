#!/usr/bin/env python3
import argparse
import collections
import sys

import numpy


def manhattan(points, centres):
    return numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)


def kmeans(points, count, rounds=30):
    # Deterministic start: the farthest-point order from the centroid
    centres = [points.mean(axis=0)]
    while len(centres) < count:
        distance = manhattan(points, numpy.array(centres)).min(axis=1)
        centres.append(points[int(distance.argmax())])
    centres = numpy.array(centres)
    for _ in range(rounds):
        nearest = manhattan(points, centres).argmin(axis=1)
        moved = numpy.array([numpy.median(points[nearest == i], axis=0) if (nearest == i).any() else centres[i]
                             for i in range(len(centres))])
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


def cover(points, centres, reach):
    """Sites added where cells are out of reach, each at the cell that brings the most of them in."""
    added = []
    while True:
        distance = manhattan(points, numpy.vstack([centres] + added) if added else centres).min(axis=1)
        outside = points[distance > reach]
        if not len(outside):
            return numpy.vstack([centres] + added) if added else centres
        candidates = outside[::max(1, len(outside) // 4000)]
        reached = (manhattan(candidates, outside) <= reach).sum(axis=1)
        added.append(candidates[int(reached.argmax())][None, :])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="TSV of region (- where there is none), x, y in um, one logic cell a line")
    parser.add_argument("sites", help="TSV written: region, cluster, x, y in um")
    parser.add_argument("--cells-per-cluster", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a cell to its nearest site")
    args = parser.parse_args()

    regions = []
    points = []
    with open(args.cells) as lines:
        for line in lines:
            region, x, y = line.split()
            regions.append(region)
            points.append((float(x), float(y)))
    if not points:
        sys.exit("spare_sites: no logic cells given")
    points = numpy.array(points)
    regions = numpy.array(regions)

    # Sites in proportion to the logic, then more until every cell is within reach
    proportional = kmeans(points, max(1, round(len(points) / args.cells_per_cluster)))
    sites = cover(points, proportional, args.reach)
    distance = manhattan(points, sites).min(axis=1)

    # A site belongs to the region that owns most of the 50 nearest cells with a region
    owned = regions != "-"
    owned_points = points[owned]
    owned_regions = regions[owned]
    counts = collections.defaultdict(int)
    with open(args.sites, "w") as out:
        for x, y in sites:
            nearest = numpy.argsort(numpy.abs(owned_points - (x, y)).sum(axis=1))[:50]
            region = collections.Counter(owned_regions[nearest]).most_common(1)[0][0]
            out.write(f"{region}\t{counts[region]}\t{x:.2f}\t{y:.2f}\n")
            counts[region] += 1
    print(f"spare sites: {len(points)} logic cells, {len(proportional)} sites by proportion, {len(sites)} in all, "
          f"farthest cell {distance.max():.0f} um")
    print("spare sites by region: " + ", ".join(f"{region} {count}" for region, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
