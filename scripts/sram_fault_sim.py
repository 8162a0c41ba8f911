#!/usr/bin/env python3
# ============================================================================
# sram_fault_sim.py : RTL bist run with the SRAM fault probes
# ============================================================================
"""Run the bench's bist and handshake tests on the RTL of bfn_top with
tb/sram_probes.sv bound into the kit's SRAM models. The bist run ends with
a stuck read data bit in each of the 15 SRAMs in turn, which MBIST_STATUS
must report, and every test checks BIST_EN changes at the model pins.

    sram_fault_sim.py
    sram_fault_sim.py --work build/checks/sram_faults --threads 2
    sram_fault_sim.py --swap rtl/top/bfn_mbist.v=build/bad/bfn_mbist.v
    sram_fault_sim.py --swap rtl/top/bfn_top.v=mutated.v --plusarg +signoff_mutant=4
"""

import argparse
import json
import pathlib
import re
import sys
import time

from netlist_sim import RUN_CYCLES, check_bist
from scan_shift_sim import (CLOCK_GATE_MODELS, CheckError, ROOT, SRAM_CORES, SRAM_MODELS,
                            build_simulation, run_logged)

DESIGN = ROOT / "designs/bfn_top.json"
BENCH = ROOT / "tb/bfn_tb.sv"
PROBES = ROOT / "tb/sram_probes.sv"
CASES = ROOT / "tests/cases"


def source_list(swaps):
    design = json.loads(DESIGN.read_text())
    rtl = [ROOT / name for name in design["files"]]
    if not rtl:
        raise CheckError(f"{DESIGN} lists no files")
    srams = [SRAM_MODELS / f"{name}.v" for name in design["macros"]
             if name.startswith("RM_IHPSG13_")]
    srams += [SRAM_MODELS / name for name in SRAM_CORES]
    sources = list(CLOCK_GATE_MODELS.values()) + srams + [PROBES, BENCH] + rtl

    # --swap compiles a copy in place of one file of the list
    resolved = [path.resolve() for path in sources]
    for original, copy in swaps:
        target = (ROOT / original).resolve()
        if target not in resolved:
            raise CheckError(f"{original} is not one of the sources")
        sources[resolved.index(target)] = copy.absolute()
        print(f"swap: {original} replaced by {copy}")

    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/sram_faults")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY")
    parser.add_argument("--plusarg", action="append", default=[], metavar="+NAME=VALUE")
    parser.add_argument("--tests", nargs="+", default=["bist", "handshake"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.monotonic()
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    # Sources
    try:
        swaps = []
        for swap in args.swap:
            if "=" not in swap:
                raise CheckError(f"bad swap {swap}, expected FILE=COPY")
            original, copy = swap.split("=", 1)
            swaps.append((original, pathlib.Path(copy)))
        sources = source_list(swaps)
        for test in args.tests:
            for kind in ("stim", "exp", "ops"):
                if not (CASES / f"{test}.{kind}").is_file():
                    raise CheckError(f"missing case file {test}.{kind}")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL  SRAM fault bench not built")
        return 1

    # Build
    try:
        command, build_seconds = build_simulation("verilator", work, "bfn_tb", sources,
                                                  ["SRAM_PROBES"], args.threads, args.timeout)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL  SRAM fault bench not built")
        return 1
    print(f"bench built with verilator in {build_seconds:.0f} s, {len(sources)} sources")

    # Runs
    print(f"{'test':<10}  {'result':<6}  {'seconds':>7}  status reads")
    failed = []
    for test in args.tests:
        log = work / f"run.test={test}.log"
        try:
            seconds = run_logged(command + [f"+test={test}", "+verilator+rand+reset+2",
                                            f"+verilator+seed+{args.seed}", *args.plusarg],
                                 log, args.timeout, cwd=ROOT)
            text = log.read_text()
        except (CheckError, OSError) as error:
            print(f"error: {error}")
            if log.is_file():
                for line in re.findall(r"^.*%Error[^\n]*", log.read_text(), flags=re.M)[:2]:
                    print(f"  {line}")
            failed.append(test)
            continue

        # Verilator's own report lines follow the bench's last line
        problems = []
        lines = [line for line in text.splitlines()[1:] if line.strip() and not line.startswith("- ")]
        if not lines or lines[-1].strip() != "BENCH PASS":
            problems.append("the run does not end with BENCH PASS")
        errors = re.findall(r"^(?:ERROR|BENCH FAIL|%Error|\[\d+\] %Error)[^\n]*", text, flags=re.M)
        reads = re.findall(r"^(MBIST_STATUS[^\n]*? [0-9a-f]{4}) at", text, flags=re.M)
        if test == "bist":
            sweep_problems, reads = check_bist(text, reads)
            problems += sweep_problems
            if f"BIST run length {RUN_CYCLES} cycles" not in text:
                problems.append("no run length line from the bench")

        for problem in problems:
            print(f"  {problem}")
        for line in errors[:5]:
            print(f"  {line}")
        if problems or errors:
            failed.append(test)
        print(f"{test:<10}  {'fail' if test in failed else 'pass':<6}  {seconds:>7.0f}  "
              f"{', '.join(reads)}")

    total = time.monotonic() - started
    if failed:
        print(f"FAIL  {len(failed)} of {len(args.tests)} runs with SRAM probes failed on the RTL "
              f"({', '.join(failed)}), {total:.0f} s")
        return 1
    print(f"PASS  {len(args.tests)} runs with SRAM probes on the RTL ({', '.join(args.tests)}), "
          f"{total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
