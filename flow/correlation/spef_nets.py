#!/usr/bin/env python3
"""Compare two SPEF files of one layout net by net, by class of net."""

import argparse
import re
import statistics
import sys


def read_spef(path):
    """Return {net: (capacitance in pF, summed resistance in ohms)} and the C_UNIT scale."""
    names = {}
    nets = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                if line.split()[2].upper() == "FF":
                    scale *= 1e-3
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * scale, 0.0]
                section = "net"
                continue
            if section == "names":
                if line.startswith("*") and " " in line:
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if line.strip():
                    section = None
            if section == "net":
                if line.startswith("*RES"):
                    section = "res"
                continue
            if section == "res":
                if line.startswith("*END"):
                    section = None
                    continue
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3])
    return nets


def net_class(name, clocks):
    if name in clocks:
        return "clock"
    return "signal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("reference")
    parser.add_argument("--clock-nets", help="file with one clock net name a line")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    clocks = set()
    if args.clock_nets:
        with open(args.clock_nets) as handle:
            clocks = {line.strip().replace("\\", "") for line in handle if line.strip()}
    flow = read_spef(args.flow)
    reference = read_spef(args.reference)
    common = sorted(set(flow) & set(reference))
    print(f"nets {args.label}: {len(common)} in both, {len(set(reference) - set(flow))} only in the reference, "
          f"{len(set(flow) - set(reference))} only in the flow")
    if not common:
        return 1

    # Sum capacitance and resistance by class, and give the spread of the net ratios
    print(f"{'class':8} {'nets':>6} {'C flow pF':>10} {'C ref pF':>10} {'C ratio':>8} {'C ratio p10..p90':>18} "
          f"{'R ratio':>8}")
    for name in ["clock", "signal"]:
        rows = [(flow[n], reference[n]) for n in common if net_class(n, clocks) == name]
        if not rows:
            continue
        c_flow = sum(row[0][0] for row in rows)
        c_ref = sum(row[1][0] for row in rows)
        r_flow = sum(row[0][1] for row in rows)
        r_ref = sum(row[1][1] for row in rows)
        ratios = sorted(row[0][0] / row[1][0] for row in rows if row[1][0] > 1e-4)
        deciles = statistics.quantiles(ratios, n=10) if len(ratios) > 10 else [0] * 9
        print(f"{name:8} {len(rows):6d} {c_flow:10.3f} {c_ref:10.3f} {c_flow / c_ref:8.3f} "
              f"{deciles[0]:8.3f}..{deciles[-1]:.3f} {r_flow / r_ref if r_ref else 0:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
