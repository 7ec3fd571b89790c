#!/usr/bin/env python3
"""Run-time library set"""

import argparse
import gzip
import pathlib
import shutil
import sys

WITHDRAWN = {"fakeram_256x128"}
VTS = ("L", "R", "SL")
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}
FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}


def macro_names(platform):
    names = set()
    for lef in (platform / "lef").glob("fake*.lef"):
        names.add(lef.stem)
    return sorted(names - WITHDRAWN)


def unpack(source, target):
    if target.exists() and target.stat().st_mtime >= source.stat().st_mtime:
        return
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)


def write_if_changed(path, entries):
    text = "".join(f"{entry}\n" for entry in entries)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    platform = args.platform
    output = args.output
    (output / "lib").mkdir(parents=True, exist_ok=True)
    macros = macro_names(platform)
    print(f"kit: {len(macros)} memory macros, withdrawn: {', '.join(sorted(WITHDRAWN))}")

    # Unpack standard-cell Liberty per corner
    for corner, tag in CORNERS.items():
        files = []
        for vt in VTS:
            for family, version in FAMILIES.items():
                stem = f"asap7sc7p5t_{family}_{vt}VT_{tag}_nldm_{version}.lib"
                source = platform / "lib" / "NLDM" / stem
                if not source.exists():
                    source = source.with_name(stem + ".gz")
                if not source.exists():
                    sys.exit(f"kit: missing {stem}")
                target = output / "lib" / stem
                unpack(source, target)
                files.append(target)

        # Macros have a typical view only, so every corner lists it
        for name in macros:
            source = platform / "lib" / "NLDM" / f"{name}.lib"
            if source.exists():
                files.append(source)
        write_if_changed(output / f"{corner}.list", files)
        print(f"kit: {corner}.list with {len(files)} Liberty files")

    # Technology, cell and macro LEF
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    lefs += [platform / "lef" / f"{name}.lef" for name in macros]
    write_if_changed(output / "lef.list", lefs)
    print(f"kit: lef.list with {len(lefs)} LEF files")

    gds = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in VTS]
    write_if_changed(output / "gds.list", gds)

    # Refuse a set that still names the withdrawn shape
    for listing in output.glob("*.list"):
        for name in WITHDRAWN:
            if name in listing.read_text():
                sys.exit(f"kit: {listing.name} names {name}")


if __name__ == "__main__":
    main()
