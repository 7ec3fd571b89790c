#!/usr/bin/env python3
"""Hold buffers of a level, against the release target

Hold buffers are the resizer's hold<N> instances, delay cells or buffers alike, the top ECO port-hold pass's
*_port_hold_<N> instances and the scan enable's root delay, scan_en_delay_<N>. The final
count comes from the level's final netlist and fails above the target. The count by stage comes from the 'hold_buffers N' line of each stage's
cell report (build/LEVEL/reports/<stage>_cells.txt, written by report_cells in
flow/lib/common.tcl: the hold buffers present at the end of that stage).

That line is expected in every stage report once the flow writes it, that is when
flow/lib/common.tcl names hold_buffers, when any cell report of the level has the line, or with
--require-stage-counts. A stage report without it then fails the check, because it is stale
or comes from an older flow; so does a final report whose count differs from the netlist's.
Before that, the stage split is left out with a note and only the netlist is judged.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_netlist import DECLARATIONS, INSTANCE, MODULE, strip_comments  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# Release targets: hold buffers of each level over all stages, at most
TARGETS = {"ecmp_partition": 400, "ecmp_top": 600}
# The cells that the flow repairs hold with: the kit's delay cells and the plain hold buffer
# (repair_hold in flow/lib/backend.tcl). Any other master is listed with a note.
HOLD_CELLS = ("HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R",
              "BUFx2_ASAP7_75t_R")
HOLD_NAME = re.compile(r"^(?:hold\d+|.+_port_hold_\d+|scan_en_delay_\d+)$")
STAGE_LINE = re.compile(r"^hold_buffers\s+(\S+)\s*$", re.M)
CELLS_SUFFIX = "_cells.txt"


class InputError(Exception):
    pass


def kind_of(name):
    if "_port_hold_" in name:
        return "port hold"
    if name.rsplit("/", 1)[-1].startswith("scan_en_delay_"):
        return "scan enable delay"
    return "resizer hold"


def read_hold_buffers(path):
    """Return the hold buffer instances under the netlist's top module, as (name, master) pairs."""
    try:
        text = strip_comments(Path(path).read_text(errors="replace"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        instances = []
        for statement in body.partition(";")[2].split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in DECLARATIONS:
                instances.append((found.group(2).lstrip("\\"), found.group(1)))
        modules[name] = instances
    if not modules:
        raise InputError(f"{path} has no module")
    used = {master for instances in modules.values() for _, master in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {len(tops)}: {' '.join(tops)}")

    # through any hierarchy of the file, with the path of each instance
    found = []

    def walk(module, prefix, stack):
        if module in stack:
            raise InputError(f"{path}: module {module} instantiates itself")
        for name, master in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/", stack | {module})
            elif HOLD_NAME.match(name.rsplit("/", 1)[-1]):
                found.append((prefix + name, master))

    walk(tops[0], "", frozenset())
    return tops[0], found


def stage_reports(reports):
    """Cell reports of the stages, in build order (their names sort in it), with any hold_buffers count."""
    stages = []
    if not reports.is_dir():
        return stages
    for path in sorted(reports.glob("*" + CELLS_SUFFIX)):
        try:
            text = path.read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror or error}")
        lines = STAGE_LINE.findall(text)
        if len(lines) > 1:
            raise InputError(f"{path} has {len(lines)} hold_buffers lines")
        count = None
        if lines:
            if not lines[0].isdigit():
                raise InputError(f"{path}: hold_buffers {lines[0]} is not a count")
            count = int(lines[0])
        stages.append((path.name[:-len(CELLS_SUFFIX)], path, count))
    return stages


def flow_writes_counts(flow):
    try:
        return "hold_buffers" in Path(flow).read_text(errors="replace")
    except OSError:
        return False


def main():
    parser = argparse.ArgumentParser(description="Count a level's hold buffers in its final netlist, and by stage "
                                     "from its cell reports, and fail above the release target.")
    parser.add_argument("--level", required=True, help="level name, for its target and default paths")
    parser.add_argument("--netlist", type=Path, help="final netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--reports", type=Path, help="stage reports (default: reports beside the netlist)")
    parser.add_argument("--max", type=int, help="most hold buffers allowed (default: the level's release target)")
    parser.add_argument("--require-stage-counts", action="store_true",
                        help="fail on a stage report without a hold_buffers line even before the flow writes it")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow" / "lib" / "common.tcl",
                        help="flow library whose report_cells writes the line (default flow/lib/common.tcl)")
    args = parser.parse_args()

    netlist = args.netlist or Path("build") / args.level / "6_final.v"
    reports = args.reports or netlist.parent / "reports"
    limit = args.max if args.max is not None else TARGETS.get(args.level)
    tag = f"hold_buffers: {args.level}"
    if limit is None:
        print(f"{tag}: FAIL no target for this level; give --max")
        sys.exit(1)

    try:
        if not netlist.is_file():
            raise InputError(f"{netlist} is missing")
        top, buffers = read_hold_buffers(netlist)
        stages = stage_reports(reports)
    except InputError as error:
        print(f"{tag}: FAIL {error}")
        sys.exit(1)

    failures = []
    final = len(buffers)
    kinds = Counter(kind_of(name) for name, _ in buffers)
    masters = Counter(master for _, master in buffers)
    print(f"{tag}: {netlist} (module {top}): {final} hold buffers, "
          f"{kinds['resizer hold']} hold<N>, {kinds['port hold']} port hold and "
          f"{kinds['scan enable delay']} scan enable delay")
    for master in sorted(masters):
        note = "" if master in HOLD_CELLS else "  (not a hold cell of the flow)"
        print(f"{tag}:   {master:24s} {masters[master]:6d}{note}")

    # By stage, where the reports have the count
    expected = args.require_stage_counts or flow_writes_counts(args.flow) \
        or any(count is not None for _, _, count in stages)
    if not stages:
        print(f"{tag}: no stage cell reports in {reports}")
        if expected and args.require_stage_counts:
            failures.append(f"no stage cell reports in {reports}")
    elif not expected:
        print(f"{tag}: stage split left out: no cell report in {reports} has a hold_buffers line yet "
              f"and {args.flow.name} does not write it")
    else:
        previous = 0
        for stage, path, count in stages:
            if count is None:
                print(f"{tag}:   {stage:24s}      -  no hold_buffers line")
                failures.append(f"{path} has no hold_buffers line (stale, or from a flow before the count)")
                continue
            print(f"{tag}:   {stage:24s} {count:6d}  {count - previous:+d}")
            previous = count
        last_stage, last_path, last_count = stages[-1]
        if last_stage != "6_final":
            failures.append(f"{reports} has no 6_final{CELLS_SUFFIX}")
        elif last_count is not None and last_count != final:
            failures.append(f"{last_path} counts {last_count} hold buffers, the netlist {final}")

    if final > limit:
        failures.append(f"{final} hold buffers, above the target of {limit}")
    for failure in failures:
        print(f"{tag}: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{tag}: PASS {final} hold buffers, within the target of {limit}")


if __name__ == "__main__":
    main()
