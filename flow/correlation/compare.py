#!/usr/bin/env python3
"""Compare clock arrivals and slack of two timing runs on one layout."""

import argparse
import statistics
import sys


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            clock, pin, late, early = line.rstrip("\n").split("\t")
            arrivals[pin] = (clock, float(late), float(early))
    return arrivals


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            kind, value, endpoint = line.rstrip("\n").split("\t")
            slack[kind] = (float(value), endpoint)
    return slack


def pin_class(clock, pin):
    if clock == "clk_fab":
        return "clk_fab"
    if ".u_bank/" in pin:
        return "bank pins"
    if ".u_macro/" in pin:
        return "SRAM pins"
    if clock == "clk_ring":
        return "clk_ring registers"
    return "clk_core registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="prefix of the flow's dump")
    parser.add_argument("reference", help="prefix of the sign-off side's dump")
    parser.add_argument("--label", default="")
    parser.add_argument("--limit", type=float, default=None,
                        help="largest arrival difference allowed, ns; exit 1 above it")
    parser.add_argument("--share", type=float, default=None,
                        help="largest arrival difference allowed as a share of the reference")
    args = parser.parse_args()

    flow = read_arrivals(args.flow + ".arrivals.tsv")
    reference = read_arrivals(args.reference + ".arrivals.tsv")
    common = sorted(set(flow) & set(reference))
    missing = sorted(set(reference) - set(flow))
    extra = sorted(set(flow) - set(reference))
    if not common:
        print("compare: no common clock pins", file=sys.stderr)
        return 1
    print(f"compare {args.label}: {len(common)} pins in both, {len(missing)} only in the reference, "
          f"{len(extra)} only in the flow")

    # Group differences by class, late arrival (flow minus reference)
    classes = {}
    for pin in common:
        clock, late, _ = reference[pin]
        classes.setdefault(pin_class(clock, pin), []).append((flow[pin][1] - late, late, pin))
    worst_all = 0.0
    worst_share = 0.0
    print(f"{'class':20} {'pins':>6} {'ref mean':>9} {'mean diff':>10} {'worst diff':>11}  worst pin")
    for name in ["clk_core registers", "SRAM pins", "bank pins", "clk_fab", "clk_ring registers"]:
        rows = classes.get(name)
        if not rows:
            continue
        worst = max(rows, key=lambda row: abs(row[0]))
        mean_ref = statistics.mean(row[1] for row in rows)
        print(f"{name:20} {len(rows):6d} {mean_ref:9.3f} {statistics.mean(r[0] for r in rows):10.3f} "
              f"{worst[0]:11.3f}  {worst[2]}")
        worst_all = max(worst_all, abs(worst[0]))
        worst_share = max(worst_share, max(abs(row[0]) / row[1] for row in rows if row[1] > 0))

    # Compare the worst slack of each kind
    flow_slack = read_slack(args.flow + ".slack.tsv")
    reference_slack = read_slack(args.reference + ".slack.tsv")
    for kind in ["setup", "hold"]:
        mine, reference_value = flow_slack[kind][0], reference_slack[kind][0]
        print(f"{kind}: flow {mine:.3f} ns, reference {reference_value:.3f} ns, difference {mine - reference_value:+.3f} ns")
    print(f"worst arrival difference {worst_all:.3f} ns, {100 * worst_share:.1f}% of the reference")

    failed = False
    if args.limit is not None and worst_all > args.limit:
        print(f"compare: FAIL, arrival difference over {args.limit} ns")
        failed = True
    if args.share is not None and worst_share > args.share:
        print(f"compare: FAIL, arrival difference over {100 * args.share:.0f}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
