#!/usr/bin/env python3
# ============================================================================
# netlist_sim.py : top bench runs on the final gate-level netlists
# ============================================================================
"""Run the self-checking bench tb/bfn_tb.sv on the full-hierarchy netlist:
the top's netlist with its four bfn_pfb placements bound to the partition's
netlist, and the SRAMs on the kit's SRAM models with the probes of
tb/sram_probes.sv bound in. The bist run ends with a fault in each of the
15 SRAMs in turn, which MBIST_STATUS must report.

    netlist_sim.py
    netlist_sim.py --top build/gs/bfn_top.v --partition build/gs/bfn_pfb.v
    netlist_sim.py --tests bist
"""

import argparse
import pathlib
import re
import sys
import time

from scan_shift_sim import (CheckError, Design, PFB_MODULE, PFB_NETLIST, ROOT, STDCELL_LIB,
                            TOP_MODULE, TOP_NETLIST, build_simulation, read_liberty,
                            read_netlist, run_logged, sram_files, write_cell_models)

SRAM_COUNT = 15
RUN_CYCLES = 2574
DONE = 0x0004
FAIL = 0x0008
FAIL_BITS = 0x0FE8
BENCH = ROOT / "tb/bfn_tb.sv"
PROBES = ROOT / "tb/sram_probes.sv"
CASES = ROOT / "tests/cases"


def check_bist(text, reads):
    """A passing run shows done with no fail bit in some status read, and
    every SRAM fault of the sweep in a read of its own."""
    problems = []
    values = [int(read.split()[-1], 16) for read in reads]
    if not any(value & DONE and not value & FAIL_BITS for value in values):
        problems.append("no MBIST_STATUS read shows a finished run without a fault")
    faults = set(re.findall(r"^fault in (\S+): read data bit", text, flags=re.M))
    reported = {name for name, value in re.findall(
        r"^MBIST_STATUS (\S+) (?:cycle \d+|after the run) ([0-9a-f]{4}) at", text, flags=re.M)
        if name in faults and int(value, 16) & DONE and int(value, 16) & FAIL}
    summary = f"BIST sweep: {SRAM_COUNT} SRAM faults, run length {RUN_CYCLES} cycles"
    if len(reported) != SRAM_COUNT or summary not in text:
        problems.append(f"{len(reported)} of {SRAM_COUNT} SRAM faults reported by MBIST_STATUS")
    reads = [read for read in reads if read.split()[1] not in faults]
    reads.append(f"{len(reported)} SRAM faults reported")
    return problems, reads


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", type=pathlib.Path, default=TOP_NETLIST)
    parser.add_argument("--partition", type=pathlib.Path, default=PFB_NETLIST)
    parser.add_argument("--liberty", type=pathlib.Path, default=STDCELL_LIB)
    parser.add_argument("--bench", type=pathlib.Path, default=BENCH)
    parser.add_argument("--probes", type=pathlib.Path, default=PROBES)
    parser.add_argument("--tests", nargs="+", default=["bist", "tap"])
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/gs/bench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    started = time.monotonic()
    netlists = [args.top.absolute(), args.partition.absolute()]
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)

    # Netlists and models
    try:
        for path in netlists + [args.liberty, args.probes, args.bench]:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        for test in args.tests:
            for kind in ("stim", "exp", "ops"):
                if not (CASES / f"{test}.{kind}").is_file():
                    raise CheckError(f"missing case file {test}.{kind}")
        cells = read_liberty(args.liberty)
        modules = {}
        for path in netlists:
            read_netlist(path, modules)
        for name in (TOP_MODULE, PFB_MODULE):
            if name not in modules:
                raise CheckError(f"module {name} not in the netlists")
        design = Design(modules, TOP_MODULE, cells)
        srams = sorted(path for path, cell_type, _ in design.leaves
                       if cell_type.startswith("RM_IHPSG13_"))
        if len(srams) != SRAM_COUNT:
            raise CheckError(f"{len(srams)} SRAM macros in the hierarchy, "
                             f"{SRAM_COUNT} expected")
        used = {cell_type for _, cell_type, _ in design.leaves if cell_type in cells}
        models = work / "cells.v"
        sources = [models] + write_cell_models(cells, used, models)
        sources += sram_files(design) + [args.probes.absolute(), args.bench.absolute()] + netlists
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL  netlist bench not built")
        return 1
    print(f"netlists: {', '.join(str(path) for path in netlists)}")
    print(f"{len(design.leaves)} cells, {len(srams)} SRAM macros, {len(used)} cell types")

    # Build
    try:
        command, build_seconds = build_simulation("verilator", work, "bfn_tb", sources,
                                                  ["FUNCTIONAL", "SRAM_PROBES"], args.threads,
                                                  args.timeout)
    except CheckError as error:
        print(f"error: {error}")
        print("FAIL  netlist bench not built")
        return 1
    print(f"bench built with verilator in {build_seconds:.0f} s")

    # Runs
    print(f"{'test':<10}  {'result':<6}  {'seconds':>7}  status reads")
    failed = []
    for test in args.tests:
        log = work / f"run.test={test}.log"
        try:
            seconds = run_logged(command + [f"+test={test}", "+verilator+rand+reset+2",
                                            f"+verilator+seed+{args.seed}"],
                                 log, args.timeout, cwd=ROOT)
            text = log.read_text()
        except CheckError as error:
            print(f"error: {error}")
            failed.append(test)
            continue
        passed = re.search(r"^BENCH PASS$", text, flags=re.M) is not None
        reads = re.findall(r"^(MBIST_STATUS[^\n]*? [0-9a-f]{4}) at", text, flags=re.M)

        if test == "bist":
            problems, reads = check_bist(text, reads)
            for problem in problems:
                print(f"  {problem}")
            passed = passed and not problems
        if not passed:
            failed.append(test)
            for line in re.findall(r"^(?:ERROR|BENCH FAIL)[^\n]*", text, flags=re.M)[:5]:
                print(f"  {line}")
        print(f"{test:<10}  {'pass' if passed else 'fail':<6}  {seconds:>7.0f}  "
              f"{', '.join(reads)}")

    total = time.monotonic() - started
    if failed:
        print(f"FAIL  {len(failed)} of {len(args.tests)} bench runs failed on the netlist "
              f"({', '.join(failed)}), {total:.0f} s")
        return 1
    print(f"PASS  {len(args.tests)} bench runs on the netlist ({', '.join(args.tests)}), "
          f"{len(srams)} SRAMs, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
