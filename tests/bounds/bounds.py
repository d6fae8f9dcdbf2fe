#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build"
LOOP_LIMIT = 16    # cycles from a residual's read to its write-back
START_LIMIT = 14   # cycles from a put's last read to the first read of the next put on its slot
LANES = 8
RUN_SECONDS = 300

START = time.time()


class Failure(Exception):
    pass


def run(command, log, seconds=None):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {seconds} s (see {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{Path(command[0]).name} exited with {status} (see {log}):\n  " + "\n  ".join(tail))


def need_file(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    return Path(path)


def figures(line, kind):
    fields = line.split()
    if len(fields) < 3 or fields[0] != "BOUNDS" or fields[1] != kind:
        raise Failure(f"cannot read '{line}'")
    values = dict(zip(fields[3::2], fields[4::2]))
    try:
        return {key: int(value) for key, value in values.items()}
    except ValueError:
        raise Failure(f"cannot read '{line}'")


def main():
    parser = argparse.ArgumentParser(description="Residual loop and same-slot start of creeper_tpc, from the "
                                     "testbench's runs on the RTL with monitors bound into the lanes and the top.")
    parser.add_argument("--patch", type=Path, help="a patch to apply to a copy of the RTL")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose RTL and bench are run, paths from the project's root")
    parser.add_argument("--sram-model", type=Path, default=ROOT / "tb/models/fakeram_256x64.v",
                        help="behavioral model of fakeram_256x64 that the bench is built with")
    parser.add_argument("--work", type=Path, help="default: build/bounds/rtl or the patch's name")
    parser.add_argument("--test", action="append", help="plusargs of one run, default: every run of design.json")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="compile jobs")
    args = parser.parse_args()

    work = args.work or BUILD / "bounds" / (args.patch.stem if args.patch else "rtl")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("verilator", "make") + (("patch",) if args.patch else ()):
        if not shutil.which(tool):
            raise Failure(f"missing tool {tool}")

    # SOURCES
    design = json.loads(need_file(args.design).read_text())
    rtl = ROOT / "rtl"
    if args.patch:
        rtl = work / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        run(["patch", "-p1", "-d", str(work), "-i", str(need_file(args.patch.resolve()))], work / "patch.log")
        print(f"patched copy of the RTL: {(work / 'patch.log').read_text().strip()}")
    sources = [need_file(args.sram_model), need_file(ROOT / "tb/models/ICGx1_ASAP7_75t_R.v")]
    sources += [need_file(rtl / Path(name).name if name.startswith("rtl/") else ROOT / name)
                for name in design["files"] + design["bench"]["files"]]
    sources += [need_file(ROOT / "tests/bounds" / name) for name in ("tpc_bounds_loop.sv", "tpc_bounds_start.sv")]
    tests = args.test or design["bench"]["plusargs"]

    # BUILD
    # Assertions are compiled in, so the lane's own loop and bank assertions stop a run that breaks them.
    run(["verilator", "--binary", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "--top-module", design["bench"]["top"], "--Mdir", str(work / "obj"), "-o", "bench",
         "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + [str(source) for source in sources],
        work / "build.log")
    print(f"built in {time.time() - START:.0f} s, {len(tests)} runs")

    # RUNS
    loop_longest = 0
    loop_reads = 0
    start_longest = 0
    start_pairs = 0
    late_pairs = 0
    late_longest = 0
    problems = []
    for test in tests:
        name = test.replace("+", "").replace(" ", ",")
        log = work / f"run.{name}.log"
        try:
            run([str(work / "obj/bench"), "+verilator+seed+1", "+period_ns=1"] + test.split(), log, RUN_SECONDS)
        except Failure as failure:
            problems.append(f"{name}: {failure}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if line.startswith("BOUNDS ERROR")]
        loops = [figures(line, "loop") for line in lines if line.startswith("BOUNDS loop")]
        starts = [figures(line, "start") for line in lines if line.startswith("BOUNDS start")]
        if "BENCH PASS" not in lines:
            problems.append(f"{name}: no BENCH PASS in {log}")
        if len(loops) != LANES or len(starts) != 1:
            problems.append(f"{name}: {len(loops)} loop and {len(starts)} start monitors reported, expected {LANES} "
                            "and 1")
            continue
        problems += [f"{name}: {line[len('BOUNDS ERROR '):]}" for line in errors[:4]]
        late = sum(loop["late"] for loop in loops)
        unmatched = sum(loop["unmatched"] for loop in loops) + starts[0]["errors"]
        if late or unmatched:
            problems.append(f"{name}: {late} reads not written back within {LOOP_LIMIT} cycles, {unmatched} "
                            "writes or starts without their read or put")
        longest = max(loop["longest"] for loop in loops)
        loop_longest = max(loop_longest, longest)
        loop_reads += sum(loop["reads"] for loop in loops)
        start_longest = max(start_longest, starts[0]["longest"])
        start_pairs += starts[0]["pairs"]
        late_pairs += starts[0]["late_pairs"]
        late_longest = max(late_longest, starts[0]["late_longest"])
        print(f"{name}: loop {longest} cycles over {sum(loop['reads'] for loop in loops)} reads, same-slot start "
              f"{starts[0]['longest']} cycles over {starts[0]['pairs']} puts offered in time")

    # FIGURES
    print(f"residual_loop_cycles {loop_longest} limit {LOOP_LIMIT} ({loop_reads} reads in {LANES} lanes)")
    print(f"same_slot_start_cycles {start_longest} limit {START_LIMIT} ({start_pairs} puts offered in time, "
          f"{late_pairs} offered late by the DMA engine with starts up to {late_longest} cycles)")
    if loop_reads == 0:
        problems.append("no residual was read")
    if loop_longest > LOOP_LIMIT:
        problems.append(f"residual_loop_cycles {loop_longest} is over {LOOP_LIMIT}")
    if start_pairs == 0:
        problems.append("no put on the previous put's slot was offered in time, so the start was not measured")
    if start_longest > START_LIMIT:
        problems.append(f"same_slot_start_cycles {start_longest} is over {START_LIMIT}")
    if problems:
        raise Failure("\n  ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL bounds: {failure} ({time.time() - START:.0f} s)")
        sys.exit(1)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL bounds: {type(error).__name__}: {error} ({time.time() - START:.0f} s)")
        sys.exit(1)
    print(f"PASS bounds ({time.time() - START:.0f} s)")
