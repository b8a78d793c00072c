#!/usr/bin/env python3
"""Compare the stage's sweep list with the configuration's frozen exceptions"""

import sys
import tomllib

configuration, removed = sys.argv[1], sys.argv[2]
with open(configuration, "rb") as handle:
    listed = set(tomllib.load(handle)["frozen"]["except"])
swept = set(open(removed).read().split())
listed = {name for name in listed if "*" not in name}
missing = sorted(swept - listed)
extra = sorted(listed - swept)
print("sweep: %d cells swept, %d removed cells listed in %s" % (len(swept), len(listed), configuration))
if missing or extra:
    if missing:
        print("sweep: swept but not listed: %s" % " ".join(missing[:20]))
    if extra:
        print("sweep: listed but not swept: %s" % " ".join(extra[:20]))
    print("CHECK sweep FAIL")
    sys.exit(1)
print("CHECK sweep PASS")
