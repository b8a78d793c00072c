#!/usr/bin/env python3
"""Data path delay of an estimate against a reference, endpoint by endpoint."""

import argparse
import sys

import numpy


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            endpoint, slack, launch, arrival, startpoint = line.rstrip("\n").split("\t")
            paths[endpoint] = (float(slack), float(arrival) - float(launch), startpoint)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="paths.tsv of the estimate")
    parser.add_argument("reference", help="paths.tsv of the reference extraction")
    args = parser.parse_args()

    estimate = read_paths(args.estimate)
    reference = read_paths(args.reference)

    # Pair endpoints whose worst path starts at the same point on both sides
    common = [endpoint for endpoint in reference
              if endpoint in estimate and estimate[endpoint][2] == reference[endpoint][2]]
    if not common:
        print("path_margin: no endpoint in common", file=sys.stderr)
        return 1
    shortfall = numpy.array([reference[endpoint][1] - estimate[endpoint][1] for endpoint in common])
    delay = numpy.array([reference[endpoint][1] for endpoint in common])
    print(f"path_margin: {len(common)} endpoints of {len(reference)} paired, "
          f"reference data path {delay.mean():.3f} ns on average")

    # Report how far the estimate reads the data path short
    print(f"mean shortfall {shortfall.mean():+.3f} ns, median {numpy.median(shortfall):+.3f} ns, "
          f"largest {shortfall.max():+.3f} ns")
    for share in (10, 5, 1):
        print(f"short by more than {numpy.percentile(shortfall, 100 - share):.3f} ns in {share}% of endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
