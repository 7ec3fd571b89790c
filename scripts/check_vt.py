#!/usr/bin/env python3
"""Threshold voltage mix"""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_netlist import CELL_SUFFIX, read_masters  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage and "
                                     "fail when the SLVT share is above the limit.")
    parser.add_argument("netlist", type=Path, help="Verilog netlist or DEF file")
    parser.add_argument("--slvt-limit", type=float, default=32.0,
                        help="highest SLVT share in percent of the counted cells (default 32)")
    args = parser.parse_args()

    print(f"{args.netlist}:")
    if not args.netlist.is_file():
        print("FAIL: file not found")
        sys.exit(1)
    try:
        design, masters = read_masters(args.netlist)
    except (ValueError, OSError) as error:
        print(f"FAIL: cannot read: {error}")
        sys.exit(1)

    # sort every master into a flavour, physical-only cells or macros
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master, number in masters.items():
        match = CELL_SUFFIX.search(master)
        if match is None:
            macros[master] += number
        elif master.startswith(PHYSICAL_PREFIXES):
            physical[master] += number
        else:
            flavours[FLAVOURS[match.group(1)]] += number

    counted = sum(flavours.values())
    print(f"  design {design}")
    print(f"  {'standard cells counted':26s} {counted:8d}")
    print(f"  {'fill, tap and decap cells':26s} {sum(physical.values()):8d}  not counted")
    for master in sorted(physical):
        print(f"    {master:24s} {physical[master]:8d}")
    print(f"  {'macros':26s} {sum(macros.values()):8d}  not counted")
    for master in sorted(macros):
        print(f"    {master:24s} {macros[master]:8d}")
    for flavour in FLAVOURS.values():
        share = 100.0 * flavours[flavour] / counted if counted else 0.0
        print(f"  {flavour:26s} {flavours[flavour]:8d}  {share:5.1f} %")

    if counted == 0:
        print("FAIL: no standard cells found")
        sys.exit(1)
    slvt_share = 100.0 * flavours["SLVT"] / counted
    if slvt_share > args.slvt_limit:
        print(f"FAIL: SLVT share {slvt_share:.1f} % is above the {args.slvt_limit:g} % limit")
        sys.exit(1)
    print(f"PASS: SLVT share {slvt_share:.1f} % is within the {args.slvt_limit:g} % limit")


if __name__ == "__main__":
    main()
