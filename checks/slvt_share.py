#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist (.v) or placed design (.def)."""

import re
import sys

LIMIT_PCT = 25.0

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError("no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST.v|DESIGN.def")
    path = sys.argv[1]
    try:
        names = masters(path)
    except (OSError, ValueError) as error:
        sys.exit(f"slvt_share: FAIL cannot read {path}: {error}")

    cells = [name for name in names if CELL.match(name) and not PHYSICAL.match(name)]
    if not cells:
        sys.exit(f"slvt_share: FAIL no standard cells found in {path}")
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt_share: {verdict} {slvt} of {len(cells)} cells are SLVT ({share:.1f}%, limit {LIMIT_PCT:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
