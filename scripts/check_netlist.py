#!/usr/bin/env python3
"""Withdrawn macro check"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"\bmodule\s+(" + NAME + r")(.*?)\bendmodule\b", re.S)
INSTANCE = re.compile(r"\s*(" + NAME + r")\s*(?:#\s*\(.*\)\s*)?(" + NAME + r")\s*(?:\[[^\]]*\]\s*)?\(", re.S)
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri",
    "parameter", "localparam", "defparam", "specify", "initial", "always", "function", "task",
    "genvar", "integer", "real", "time", "timeunit", "timeprecision",
}


def is_standard_cell(master):
    return CELL_SUFFIX.search(master) is not None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_verilog(paths):
    """Return the top module and, for every module, its instance masters."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in MODULE.finditer(text):
            name, body = match.group(1), match.group(2)
            body = body.partition(";")[2]
            masters = Counter()
            for statement in body.split(";"):
                found = INSTANCE.match(statement)
                if found and found.group(1) not in DECLARATIONS:
                    masters[found.group(1)] += 1
            modules[name] = masters
    # an empty module that is instantiated is a black box, so count it as a leaf
    used = {master for masters in modules.values() for master in masters}
    modules = {name: masters for name, masters in modules.items() if masters or name not in used}
    if not modules:
        return None, modules
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    return tops[0], modules


def flatten(top, modules):
    """Count leaf masters under the top, through every level of hierarchy."""
    memo = {}

    def count(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise ValueError(f"module {name} instantiates itself")
        result = Counter()
        for master, number in modules[name].items():
            if master in modules:
                for leaf, leaf_number in count(master, stack | {name}).items():
                    result[leaf] += leaf_number * number
            else:
                result[master] += number
        memo[name] = result
        return result

    return count(top, frozenset())


def read_def(path):
    """Count component masters of a DEF file."""
    masters = Counter()
    inside = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-" and len(words) >= 3:
            masters[words[2]] += 1
    return masters


def read_masters(path):
    """Leaf masters of a netlist or DEF file, with the design name."""
    path = Path(path)
    if path.suffix.lower() == ".def":
        design = next((line.split()[1] for line in path.read_text(errors="replace").splitlines()
                       if line.startswith("DESIGN ")), path.stem)
        return design, read_def(path)
    top, modules = read_verilog([path])
    if top is None:
        raise ValueError("no module found")
    return top, flatten(top, modules)


def withdrawn_references(path):
    hits = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if WITHDRAWN in line.lower():
                hits.append((number, line.strip()))
    return hits


def main():
    parser = argparse.ArgumentParser(description="Fail on any reference to the withdrawn "
                                     f"{WITHDRAWN} and count macros by master.")
    parser.add_argument("files", nargs="+", type=Path,
                        help="Verilog netlists, DEF files or library lists (*.list)")
    parser.add_argument("--macros", type=int,
                        help="number of macros each netlist or DEF must hold")
    args = parser.parse_args()

    failed = []
    for path in args.files:
        print(f"{path}:")
        if not path.is_file():
            print("  ERROR: file not found")
            failed.append(path)
            continue

        # look for the withdrawn shape anywhere in the text
        hits = withdrawn_references(path)
        for number, line in hits[:10]:
            print(f"  ERROR: line {number} names {WITHDRAWN}: {line[:100]}")
        if len(hits) > 10:
            print(f"  ERROR: {len(hits) - 10} more lines name {WITHDRAWN}")
        if hits:
            failed.append(path)

        # library lists name files, so there are no instances to count
        if path.suffix == ".list":
            entries = [line for line in path.read_text().splitlines() if line.strip()]
            print(f"  library list with {len(entries)} entries")
            continue

        try:
            design, masters = read_masters(path)
        except (ValueError, OSError) as error:
            print(f"  ERROR: cannot read: {error}")
            failed.append(path)
            continue
        if not masters:
            print("  ERROR: no instances found")
            failed.append(path)
            continue
        macros = {master: number for master, number in masters.items() if not is_standard_cell(master)}
        cells = sum(masters.values()) - sum(macros.values())
        print(f"  design {design}")
        print(f"  {'standard cells':24s} {cells:8d}")
        print(f"  {'macros':24s} {sum(macros.values()):8d}")
        for master in sorted(macros):
            print(f"    {master:22s} {macros[master]:8d}")
        if args.macros is not None and sum(macros.values()) != args.macros:
            print(f"  ERROR: {sum(macros.values())} macros, expected {args.macros}")
            failed.append(path)

    failed = set(failed)
    if failed:
        print(f"FAIL: {len(failed)} of {len(args.files)} files failed the macro check")
        sys.exit(1)
    print(f"PASS: no {WITHDRAWN} in {len(args.files)} files")


if __name__ == "__main__":
    main()
