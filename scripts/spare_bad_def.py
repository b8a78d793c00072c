#!/usr/bin/env python3
"""Spare report's bad input: one spare cell moved by ten sites, one removed."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Move one cell of the sixth group
moved = re.compile(r"(\n    - spare_g05_nand2 \S+ .*?(?:FIXED|PLACED) \( )(\d+)( \d+ \))")
text, count = moved.subn(lambda m: m.group(1) + str(int(m.group(2)) + 4800) + m.group(3), text)
if count != 1:
    sys.exit("spare_bad_def: spare_g05_nand2 not found")

# Remove one cell of the eighth group and its connections
removed = re.compile(r"\n    - spare_g07_xor2 [^;]*;")
text, count = removed.subn("", text)
if count != 1:
    sys.exit("spare_bad_def: spare_g07_xor2 not found")
text = re.sub(r" \( spare_g07_xor2 \S+ \)", "", text)
components = re.search(r"\nCOMPONENTS (\d+) ;", text)
text = text.replace(components.group(0), "\nCOMPONENTS %d ;" % (int(components.group(1)) - 1), 1)
open(target, "w").write(text)
print("spare_bad_def: moved spare_g05_nand2 by 4.8 um and removed spare_g07_xor2 in", target)
