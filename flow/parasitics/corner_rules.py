#!/usr/bin/env python3
"""Write the kit's extraction rules with their capacitance scaled for one RC corner."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules", help="the kit's extraction rules")
    parser.add_argument("scale", type=float, help="factor on coupling and fringe capacitance")
    parser.add_argument("output")
    args = parser.parse_args()

    # Scale the coupling and fringe columns of every capacitance table
    # A table row is spacing, coupling, fringe and resistance. Resistance tables keep their rows.
    scaled = 0
    in_resistance = False
    lines = []
    with open(args.rules) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["Metal"]:
                in_resistance = "RESOVER" in fields
            elif len(fields) == 4 and not in_resistance:
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    values = None
                if values is not None:
                    values[1] *= args.scale
                    values[2] *= args.scale
                    line = f"{fields[0]} {values[1]:.6g} {values[2]:.6g} {fields[3]}\n"
                    scaled += 1
            lines.append(line)
    if scaled == 0:
        print(f"corner_rules: no capacitance rows found in {args.rules}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"Extraction Rules for OpenRCX, capacitance scaled by {args.scale} from {args.rules}\n")
        handle.writelines(lines[1:])
    print(f"corner_rules: {scaled} rows scaled by {args.scale} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
