#!/usr/bin/env python3
"""Count instances of the cells that the kit update adds to the dont-use list.

usage: check_banned.py NETLIST INSTALLED_CONFIG UPDATED_CONFIG
"""

import fnmatch
import re
import sys


def fail(message):
    print(f"check_banned: FAIL: {message}")
    sys.exit(1)


def dont_use(path):
    patterns = []
    try:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)", line)
                if found:
                    patterns += found.group(1).split()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return patterns


def main():
    if len(sys.argv) != 4:
        fail("usage: check_banned.py NETLIST INSTALLED_CONFIG UPDATED_CONFIG")
    netlist, installed, updated = sys.argv[1:]
    kept = dont_use(installed)
    banned = [pattern for pattern in dont_use(updated) if pattern not in kept]
    if not banned:
        fail(f"{updated} adds no cell to the dont-use list of {installed}")

    cells = {}
    try:
        with open(netlist) as source:
            for line in source:
                instance = re.match(r"\s*([A-Za-z]\w*_ASAP7_\w+)\s+\S+\s*\(", line)
                if instance:
                    cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    if not cells:
        fail(f"no ASAP7 cell instance found in {netlist}")

    hits = {cell: count for cell, count in cells.items()
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in banned)}
    total = sum(cells.values())
    print(f"check_banned: {total} instances of {len(cells)} cells in {netlist}; banned: {' '.join(banned)}")
    for cell, count in sorted(hits.items()):
        print(f"check_banned: {count} x {cell}")
    if hits:
        fail(f"{sum(hits.values())} banned instances")
    print("check_banned: PASS")


if __name__ == "__main__":
    main()
