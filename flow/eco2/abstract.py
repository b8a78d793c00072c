#!/usr/bin/env python3
"""Obstructions of a block's LEF abstract: the holes that a route must keep out of, and
the check that a new abstract needs nothing outside the old one."""
import argparse
import re
import sys

import klayout.db as db


def read_lef(path):
    """Size, pins and obstructions of the LEF's one macro, in nanometres."""
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    for line in open(path):
        text = line.strip()
        if text.startswith("#") or not text:
            continue
        match = re.match(r"SIZE (\S+) BY (\S+) ;", text)
        if match:
            size = tuple(round(float(value) * 1000) for value in match.groups())
            continue
        match = re.match(r"PIN (\S+)", text)
        if match and section is None:
            section, name = "pin", match.group(1)
            pins[name] = []
            continue
        if text == "OBS" and section is None:
            section = "obs"
            continue
        if section == "pin" and text == f"END {name}":
            section = None
            continue
        if section == "obs" and text == "END":
            section = None
            continue
        match = re.match(r"LAYER (\S+) ;", text)
        if match:
            layer = match.group(1)
            if section == "obs":
                obstructions.setdefault(layer, db.Region())
            continue
        match = re.match(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
        if match:
            box = [round(float(value) * 1000) for value in match.groups()]
            if section == "obs":
                obstructions[layer].insert(db.Box(*box))
            elif section == "pin":
                pins[name].append((layer, tuple(box)))
            continue
        if section == "pin":
            pins[name].append(text)
    if size is None:
        raise SystemExit(f"abstract: no SIZE in {path}")
    for region in obstructions.values():
        region.merge()
    return size, pins, obstructions


def holes(args):
    """Write the free area of each routing layer as routing obstructions."""
    size, _, obstructions = read_lef(args.lef)
    die = db.Region(db.Box(0, 0, *size))
    with open(args.tcl, "w") as out:
        out.write("# Area that the abstract leaves free, blocked for the route\n")
        out.write("set block [ord::get_db_block]\nset tech [ord::get_db_tech]\n")
        count = 0
        for layer in args.layers:
            if layer not in obstructions:
                raise SystemExit(f"abstract: {args.lef} has no obstruction on {layer}")
            free = (die - obstructions[layer]).decompose_trapezoids_to_region(1)
            for polygon in free.each():
                box = polygon.bbox()
                out.write(f"odb::dbObstruction_create $block [$tech findLayer {layer}] "
                          f"{box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
    print(f"abstract: {count} obstructions over the free area of {', '.join(args.layers)}")


def compare(args):
    """The new abstract has the old one's size and pins, and needs no area that the old leaves free."""
    old_size, old_pins, old_obstructions = read_lef(args.old)
    new_size, new_pins, new_obstructions = read_lef(args.new)
    failures = []
    if old_size != new_size:
        failures.append(f"size {new_size} against {old_size}")
    if old_pins != new_pins:
        changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
        failures.append(f"{len(changed)} pins differ, first {changed[:5]}")
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        outside = new_obstructions.get(layer, db.Region()) - old_obstructions.get(layer, db.Region())
        area = outside.area() / 1e6
        print(f"abstract: {layer} needs {area:.3f} um2 outside the release's obstructions")
        if area > 0:
            failures.append(f"{layer} needs {area:.3f} um2 more")
    print(f"abstract: {len(new_pins)} pins and size {new_size[0] / 1000} x {new_size[1] / 1000} um compared")
    if failures:
        print("CHECK abstract FAIL " + "; ".join(failures))
        return 1
    print("CHECK abstract PASS the release's LEF covers the changed bank")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hole = commands.add_parser("holes")
    hole.add_argument("--lef", required=True)
    hole.add_argument("--tcl", required=True)
    hole.add_argument("--layers", nargs="+", required=True)
    same = commands.add_parser("compare")
    same.add_argument("--old", required=True)
    same.add_argument("--new", required=True)
    args = parser.parse_args()
    if args.command == "holes":
        holes(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
