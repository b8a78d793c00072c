#!/usr/bin/env python3
"""Splice the changed nets' wiring from the scratch route into the edited DEF."""
import argparse
import re
import sys


def sections(lines):
    """Index of the first and last line of each DEF section."""
    found = {}
    for number, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|NONDEFAULTRULES) \d+ ;", line)
        if match:
            found[match.group(1)] = [number, None]
        match = re.match(r"^END (VIAS|NETS|SPECIALNETS|NONDEFAULTRULES)$", line.rstrip())
        if match and match.group(1) in found:
            found[match.group(1)][1] = number
    return found


def entries(lines, first, last):
    """Entries of a section by name, each a list of lines."""
    result = {}
    order = []
    current = None
    for line in lines[first + 1:last]:
        match = re.match(r"^\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"splice: line outside an entry: {line.rstrip()}")
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"splice: entry {current} has no end")
    return result, order


def drc_check(path, changed):
    """Fail on any router violation but a held wire beside the abstract's blocked area."""
    text = open(path).read()
    held = 0
    faults = []
    for violation in text.split("violation type:")[1:]:
        sources = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", violation)]
        if "obstruction" in violation and len(sources) == 1 and sources[0] not in changed:
            held += 1
        else:
            faults.append(" ".join(violation.split())[:160])
    for fault in faults:
        print(f"splice: violation {fault}")
    print(f"splice: {len(faults)} router violations on the changed nets, "
          f"{held} of held wires beside the blocked area of the scratch route")
    if faults:
        raise SystemExit("splice: the changed nets do not route clean")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drc", required=True)
    args = parser.parse_args()

    # DEF escapes brackets in names
    wanted = [name.strip() for name in open(args.nets) if name.strip()]
    drc_check(args.drc, set(wanted))
    wanted = [name.replace("[", "\\[").replace("]", "\\]") for name in wanted]
    edit = open(args.edit).readlines()
    scratch = open(args.scratch).readlines()
    edit_sections = sections(edit)
    scratch_sections = sections(scratch)
    for name in ("NETS",):
        if name not in edit_sections or name not in scratch_sections:
            raise SystemExit(f"splice: no {name} section")

    # Take each changed net from the scratch route, without its spacing rule
    routed, _ = entries(scratch, *scratch_sections["NETS"])
    nets, order = entries(edit, *edit_sections["NETS"])
    for name in wanted:
        if name not in routed or name not in nets:
            raise SystemExit(f"splice: net {name} is missing from a DEF")
        text = "".join(routed[name])
        if "+ ROUTED" not in text:
            raise SystemExit(f"splice: net {name} has no wires in the scratch route")
        text = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", text)
        nets[name] = [text]
        print(f"splice: {name} {text.count('NEW') + 1} wires and vias")

    # Add the vias that the router generated
    vias_out = []
    if "VIAS" in scratch_sections:
        scratch_vias, scratch_order = entries(scratch, *scratch_sections["VIAS"])
        edit_vias, edit_order = ({}, [])
        if "VIAS" in edit_sections:
            edit_vias, edit_order = entries(edit, *edit_sections["VIAS"])
        used = "".join("".join(nets[name]) for name in wanted)
        for via in scratch_order:
            if via not in edit_vias and re.search(rf"\s{re.escape(via)}(\s|$)", used):
                edit_vias[via] = scratch_vias[via]
                edit_order.append(via)
                print(f"splice: via {via} added")
        vias_out = [f"VIAS {len(edit_order)} ;\n"] + ["".join(edit_vias[v]) for v in edit_order] + ["END VIAS\n"]

    # Write the edited DEF with the new wiring
    out = []
    first, last = edit_sections["NETS"]
    vias = edit_sections.get("VIAS")
    for number, line in enumerate(edit):
        if vias and vias[0] <= number <= vias[1]:
            if number == vias[0]:
                out.extend(vias_out)
            continue
        if number == first:
            out.append(line)
            out.extend("".join(nets[name]) for name in order)
            continue
        if first < number < last:
            continue
        if vias is None and vias_out and line.startswith("COMPONENTS "):
            out.extend(vias_out)
        out.append(line)
    open(args.out, "w").write("".join(out))
    print(f"splice: {len(wanted)} nets spliced into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
