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
        sites = numpy.vstack([centres] + added) if added else centres
        distance = manhattan(points, sites).min(axis=1) if len(sites) else numpy.full(len(points), numpy.inf)
        outside = points[distance > reach]
        if not len(outside):
            return sites
        candidates = outside[::max(1, len(outside) // 4000)]
        reached = (manhattan(candidates, outside) <= reach).sum(axis=1)
        added.append(candidates[int(reached.argmax())][None, :])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="TSV of region (- where there is none), x, y in um, one logic cell a line")
    parser.add_argument("sites", help="TSV written: region, cluster, x, y in um")
    parser.add_argument("--cells-per-cluster", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from a cell to its nearest site")
    parser.add_argument("--existing", help="TSV of function, x, y of the free spares already placed")
    parser.add_argument("--need", type=float, help="um from a cell to a spare of each function, with --existing")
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

    # Sites in proportion to the logic, then more until every cell is within reach. With spares
    # already placed, sites go only where a cell lacks a spare of some function within the need.
    if args.existing:
        short = numpy.zeros(len(points), dtype=bool)
        by_function = collections.defaultdict(list)
        with open(args.existing) as lines:
            for line in lines:
                function, x, y = line.split()
                by_function[function].append((float(x), float(y)))
        for places in by_function.values():
            places = numpy.array(places)
            distance = numpy.full(len(points), numpy.inf)
            for start in range(0, len(places), 64):
                distance = numpy.minimum(distance, manhattan(points, places[start:start + 64]).min(axis=1))
            short |= distance > args.need
        proportional = numpy.zeros((0, 2))
        sites = cover(points[short], proportional, args.reach) if short.any() else proportional
        print(f"spare sites: {short.sum()} logic cells short of a spare within {args.need:.0f} um, {len(sites)} sites added")
        covered = points[short]
    else:
        proportional = kmeans(points, max(1, round(len(points) / args.cells_per_cluster)))
        sites = cover(points, proportional, args.reach)
        covered = points
    distance = manhattan(covered, sites).min(axis=1) if len(sites) and len(covered) else numpy.zeros(1)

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
          f"farthest cell that they serve {distance.max():.0f} um")
    print("spare sites by region: " + ", ".join(f"{region} {count}" for region, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
