#!/usr/bin/env python3
"""Clock-wire check's bad input: one wire of one clock net moved by one track.

Copies a routed DEF line by line and moves the first horizontal Metal3 wire
of the first net with USE CLOCK (in the order of NETS) up by 0.42 um. Writes
the net's name to NAME_FILE, so that the make target can see the check
name it.
"""
import re
import sys

source, target, name_file = sys.argv[1:4]
SEGMENT = re.compile(r"^(\s+(?:NEW|\+ ROUTED) Metal3 \( )(\d+) (\d+)( \) \( )(\d+) \*( \)\s*)$")

section = None
header = None
moved = None
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section == "NETS" and moved is None:
            if words[:1] == ["-"]:
                header = words[1]
                clock = False
            if "+ USE CLOCK" in line:
                clock = True
            elif header and clock:
                match = SEGMENT.match(line.rstrip("\n"))
                if match:
                    y = int(match.group(3)) + 420
                    line = "%s%s %d%s%s *%s\n" % (match.group(1), match.group(2), y, match.group(4),
                                                 match.group(5), match.group(6).rstrip())
                    moved = header
                    print("clock_wires_bad_def: moved a Metal3 wire of clock net %s from y %s to %d in %s"
                          % (header, match.group(3), y, target))
        out.write(line)
if moved is None:
    sys.exit("clock_wires_bad_def: no horizontal Metal3 wire of a USE CLOCK net found")
with open(name_file, "w") as out:
    out.write(moved + "\n")
