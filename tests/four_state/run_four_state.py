#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent
SOURCE_FOLDERS = ["rtl/common", "rtl/partition", "rtl/top"]
REGFILE_MODEL = "tb/macros/fakeregfile_128x64.sv"
SIMULATION_TIMEOUT = 600


def fail(message, code=1):
    print(f"FAIL: {message}")
    sys.exit(code)


def run(label, command, log_path, cwd=None):
    print(label)
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SIMULATION_TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} not found", 2)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {SIMULATION_TIMEOUT} s")
    log_path.write_text(result.stdout)
    return result


def prepare_sources(work, patch):
    if patch is None:
        return ROOT

    # copy the RTL and apply the patch to the copy only
    source = work / "source"
    if source.exists():
        shutil.rmtree(source)
    for folder in SOURCE_FOLDERS + [str(Path(REGFILE_MODEL).parent)]:
        shutil.copytree(ROOT / folder, source / folder)
    print(f"copied the RTL to {source}")
    command = ["patch", "-p1", "--forward", "-d", str(source), "-i", str(patch.resolve())]
    result = run(f"applying {patch.name}", command, work / "patch.log")
    print(result.stdout.rstrip())
    if result.returncode != 0:
        fail("patch did not apply")
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "four_state",
                        help="folder for the compiled bench and logs")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL first")
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = prepare_sources(work, args.patch)

    # collect the bench, stand-ins and RTL
    files = sorted(BENCH.glob("*.sv")) + [source / REGFILE_MODEL]
    for folder in SOURCE_FOLDERS:
        found = sorted((source / folder).glob("*.sv"))
        if not found:
            fail(f"no RTL in {source / folder}")
        files += found

    # compile
    image = work / "four_state.vvp"
    image.unlink(missing_ok=True)
    compile_log = work / "compile.log"
    result = run(f"compiling {len(files)} files with iverilog -g2012",
                 ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + [str(f) for f in files],
                 compile_log)
    # Icarus notes every part select in an always_comb block, which is harmless.
    notes = [line for line in result.stdout.splitlines() if "sorry: constant selects" in line]
    for line in result.stdout.splitlines():
        if line not in notes:
            print(line)
    if notes:
        print(f"{len(notes)} Icarus notes on part selects in always_comb, see {compile_log}")
    if result.returncode != 0 or not image.exists():
        fail(f"iverilog returned {result.returncode}, see {compile_log}")

    # simulate
    simulation_log = work / "simulation.log"
    result = run("simulating with vvp", ["vvp", "-n", str(image)], simulation_log, cwd=work)
    print(result.stdout.rstrip())
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        fail(f"vvp returned {result.returncode}, see {simulation_log}")
    if not any(line.startswith("PASS") for line in lines) or any(line.startswith("FAIL") for line in lines):
        fail(f"no PASS line from the bench, see {simulation_log}")
    print("PASS: four-state reset simulation")


if __name__ == "__main__":
    main()
