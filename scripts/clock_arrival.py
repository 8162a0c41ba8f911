#!/usr/bin/env python3
# ============================================================================
# clock_arrival.py : clock arrival record of bfn_top and bfn_pfb
# ============================================================================
"""Clock arrival at the registers of both levels, from their final layouts,
in one OpenROAD session of scripts/clock_arrival.tcl for each level and
corner.

    clock_arrival.py --out build/checks/clock_arrival
    clock_arrival.py --top-stage 4_cts --out DIR      (development, never passes)
"""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib"
KIT_SRAM_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SET_RC = FLOW_HOME / "platforms/ihp-sg13g2/setRC.tcl"

# ============================================================================
# Corners and levels
# ============================================================================

# Sign-off's corners and Liberty: the platform's standard cells, and the
# SRAMs from the platform where it holds them, else from the kit. The fast
# SRAM views are characterized at -55 C.
CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "sram": "slow_1p08V_125C"},
    "typ":  {"signoff": "typ_1p20V_25C",   "sram": "typ_1p20V_25C"},
    "fast": {"signoff": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C"},
}
LEVELS = {
    "top":       {"config": "flow/top/config.mk", "sdc": "flow/top/bfn_top.sdc"},
    "partition": {"config": "flow/pfb/config.mk", "sdc": "flow/pfb/bfn_pfb.sdc"},
}
TOP_CLOCKS = ("clk", "fclk", "tck")
PARTITIONS = ("u_pfb0", "u_pfb1", "u_pfb2", "u_pfb3")

DEFINITIONS = {
    "latencies": "::clock_arrival::latencies of /opt/signoff/sdc.tcl, each register clock pin "
                 "at its active edge, midway between early and late",
    "at_vertex": "::clock_arrival::at_vertex of /opt/signoff/sdc.tcl at the pin's active edge, "
                 "the rule of latencies applied to one macro pin",
    "derived":   "partition clk pin arrival at the top plus the partition's own arrival from "
                 "its clk pin",
}


class Failure(Exception):
    pass


def make_value(path, name):
    text = (ROOT / path).read_text()
    match = re.search(rf"^(?:export\s+)?{name}\s*\??=\s*(.+)$", text, re.M)
    if not match:
        raise Failure(f"{path} sets no {name}")
    return match.group(1).split()


def rc_scale(corner):
    scales = make_value("flow/common/settings.mk", "FINAL_RC_SCALE")
    return dict(zip(scales[::2], scales[1::2])).get(corner, "1.0")


def sram_liberty(name, view):
    for folder in (PLATFORM_LIB, KIT_SRAM_LIB):
        path = folder / f"{name}_{view}.lib"
        if path.exists():
            return path
    raise Failure(f"no Liberty {name}_{view}.lib in the platform or the kit")


# ============================================================================
# Sessions
# ============================================================================

def session_inputs(level, corner, args):
    """Environment of one session, and where its parasitics came from."""
    views = CORNERS[corner]
    results, stage, signoff = {
        "top": (args.top_results, args.top_stage, args.top_signoff),
        "partition": (args.pfb_results, args.pfb_stage, args.pfb_signoff),
    }[level]
    odb = results / f"{stage}.odb"
    libraries = [PLATFORM_LIB / f"sg13g2_stdcell_{views['signoff']}.lib"]
    libraries += [sram_liberty(name, views["sram"]) for name in make_value(LEVELS[level]["config"], "SRAM_MACROS")]
    if level == "top":
        libraries.append(args.pfb_views / f"bfn_pfb_{corner}.lib")

    # Sign-off's own extraction is taken only where it is newer than the
    # layout. Its names are those of sign-off's copy of the layout, in which
    # the escaped slashes of the tree's names are plain, so that copy is
    # read with it.
    signoff_spef = signoff / "parasitics" / f"{views['signoff']}.spef"
    signoff_odb = signoff / "layout/final.odb"
    if stage != "6_final":
        parasitics, spef, source = "estimated", "", f"estimated on {stage} (development)"
    elif (os.access(signoff_spef, os.R_OK) and os.access(signoff_odb, os.R_OK) and odb.exists()
          and min(signoff_spef.stat().st_mtime, signoff_odb.stat().st_mtime) >= odb.stat().st_mtime):
        parasitics, spef, source = "signoff", signoff_spef, f"{signoff_spef} on {signoff_odb}"
        odb = signoff_odb
    else:
        spef = results / f"{stage}.spef"
        parasitics, source = "final", f"{spef} with C x {rc_scale(corner)}"

    environment = dict(os.environ)
    environment.update({
        "ARRIVAL_LEVEL":      level,
        "ARRIVAL_CORNER":     corner,
        "ARRIVAL_ODB":        str(odb),
        "ARRIVAL_SDC":        str(ROOT / LEVELS[level]["sdc"]),
        "ARRIVAL_LIBS":       " ".join(str(path) for path in libraries),
        "ARRIVAL_PARASITICS": parasitics,
        "ARRIVAL_SPEF":       str(spef),
        "ARRIVAL_SET_RC":     str(SET_RC),
        "ARRIVAL_PARTITIONS": " ".join(args.partitions),
        "ARRIVAL_FIGURES":    str(args.out / f"{level}_{corner}.figures"),
        "FINAL_RC_SCALE":     " ".join(make_value("flow/common/settings.mk", "FINAL_RC_SCALE")),
    })
    return environment, source


def run_session(level, corner, args):
    log = args.out / f"{level}_{corner}.log"
    figures = args.out / f"{level}_{corner}.figures"
    figures.unlink(missing_ok=True)
    try:
        environment, source = session_inputs(level, corner, args)
    except (Failure, OSError) as error:
        print(f"clock_arrival: {level} {corner} not started: {error}", flush=True)
        return {"status": f"none ({error})", "log": None, "figures": figures, "source": "-"}

    command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads),
               str(ROOT / "scripts/clock_arrival.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"none (timed out after {args.timeout} s)"

    # A session that stopped early leaves its scaled SPEF behind
    (args.out / f"{level}_{corner}.spef").unlink(missing_ok=True)
    print(f"clock_arrival: {level} {corner} exit {status}, {log}", flush=True)
    return {"status": status, "log": log, "figures": figures, "source": source}


# ============================================================================
# Figures
# ============================================================================

def read_figures(run, level, corner, problems):
    """{'groups': {(kind, clock): statistics}, 'pins': {instance: {clock: (edge, ns)}}, ...},
    or None for a session that gave no figures."""
    name = f"{level} {corner}"
    if run["status"] != 0:
        reason = ""
        if run["log"] is not None and run["log"].exists():
            stops = [line.strip() for line in run["log"].read_text(errors="replace").splitlines()
                     if "FAIL" in line or "ERROR" in line or line.startswith("Error")]
            reason = f": {stops[-1]}" if stops else f", see {run['log']}"
        problems.append(f"{name}: session exit {run['status']}{reason}")
        return None
    try:
        lines = run["figures"].read_text().splitlines()
    except OSError as error:
        problems.append(f"{name}: no figures ({error})")
        return None
    if not lines or lines[-1] != "end" or lines[0] != f"session {level} {corner}":
        problems.append(f"{name}: {run['figures']} is cut short or belongs to another session")
        return None

    found = {"groups": {}, "pins": {}, "partitions": None, "parasitics": None, "unannotated": None}
    for line in lines[1:-1]:
        words = line.split()
        try:
            if words[0] == "parasitics" and len(words) == 4:
                found["parasitics"] = (words[1], float(words[2]), words[3])
            elif words[0] == "unannotated_clock_drivers" and len(words) == 2:
                found["unannotated"] = int(words[1])
            elif words[0] == "group" and len(words) == 8:
                values = [int(words[3])] + [float(word) for word in words[4:]]
                found["groups"][(words[1], words[2])] = dict(zip(("count", "min", "mean", "median", "max"), values))
            elif words[0] == "pin" and len(words) == 5:
                found["pins"].setdefault(words[1], {})[words[2]] = (words[3], float(words[4]))
            elif words[0] == "partitions":
                found["partitions"] = words[1:]
            else:
                raise ValueError
        except (ValueError, IndexError):
            problems.append(f"{name}: unparsed figure line '{line}'")
    return found


def check_session(found, level, corner, args, problems):
    name = f"{level} {corner}"
    if found["parasitics"] is None or found["unannotated"] is None:
        problems.append(f"{name}: no parasitics line")
    elif found["unannotated"]:
        problems.append(f"{name}: {found['unannotated']} clock drivers without parasitics")
    elif found["parasitics"][0] == "estimated":
        problems.append(f"{name}: estimated parasitics, a development run")

    for clock in TOP_CLOCKS if level == "top" else ("clk",):
        if ("flop", clock) not in found["groups"]:
            problems.append(f"{name}: no register clocked by {clock}")
    if level == "partition" and ("sram", "clk") not in found["groups"]:
        problems.append(f"{name}: no SRAM clock pin on clk")

    if level == "top":
        listed = found["partitions"] or []
        for instance in args.partitions:
            if instance not in listed:
                problems.append(f"{name}: no bfn_pfb instance {instance} (the layout has {' '.join(listed) or 'none'})")
            elif "clk" not in found["pins"].get(instance, {}):
                problems.append(f"{name}: no clk arrival at {instance}/clk")
        for instance in listed:
            if instance not in args.partitions:
                problems.append(f"{name}: bfn_pfb instance {instance} is not among {' '.join(args.partitions)}")


# ============================================================================
# Tables
# ============================================================================

STATISTICS = ("min", "mean", "median", "max")


def number(value):
    return f"{'-':>8}" if value is None else f"{value:8.3f}"


def paragraph(words):
    return textwrap.wrap(words, 96) + [""]


def group_line(kind, clock, stats):
    if not stats:
        return f"    {kind:<6} {clock:<5} {'none':>6}"
    return f"    {kind:<6} {clock:<5} {stats['count']:>6} " + " ".join(number(stats[key]) for key in STATISTICS)


def corner_tables(number_of_corner, corner, top, partition, args, rows):
    """Text of one corner's tables. The CSV rows are appended to rows."""
    top_clk = top["groups"].get(("flop", "clk"))
    reference = (top_clk["mean"], top_clk["median"]) if top_clk else None

    def offsets(value):
        if value is None or reference is None:
            return None, None
        return value - reference[0], value - reference[1]

    def row(section, instance, kind, clock, figure, count, value, definition, against=False):
        compared = offsets(value) if against else (None, None)
        rows.append([corner, section, instance, kind, clock, figure, count,
                     *("" if item is None else f"{item:.4f}" for item in (value, *compared)), definition])

    text = [f"3.{number_of_corner} Corner {corner}", ""]
    header = f"    {'kind':<6} {'clock':<5} {'pins':>6} " + " ".join(f"{key:>8}" for key in STATISTICS)

    # Top registers
    text += paragraph("The top's own flops and SRAM clock pins are timed in the top's session "
                      "(definition latencies).")
    text.append(header)
    clocks = sorted({clock for _, clock in top["groups"]} | set(TOP_CLOCKS))
    for kind in ("flop", "sram"):
        for clock in clocks:
            stats = top["groups"].get((kind, clock))
            if stats or kind == "flop":
                text.append(group_line(kind, clock, stats))
            for key in STATISTICS if stats else ():
                row("top", "bfn_top", kind, clock, key, stats["count"], stats[key], "latencies")
    text.append("")

    # Partition pins at the top
    text += paragraph("The partitions' clk pins are timed in the top's session and compared with the "
                      "mean and the median of the top's clk flops (definition at_vertex).")
    text.append(f"    {'instance':<8} {'edge':<5} {'arrival':>8} {'- mean':>8} {'- median':>8}")
    for instance in args.partitions:
        edge, value = top["pins"].get(instance, {}).get("clk", ("-", None))
        text.append(f"    {instance:<8} {edge:<5} {number(value)} " + " ".join(number(item) for item in offsets(value)))
        row("pin", instance, "pin", "clk", "arrival", 1, value, "at_vertex", against=True)
    text.append("")

    # Partition internal
    text += paragraph("The partition's own flops and SRAM clock pins are timed from its clk pin in "
                      "the partition's session (definition latencies).")
    text.append(header)
    for kind in ("flop", "sram"):
        stats = partition["groups"].get((kind, "clk"))
        text.append(group_line(kind, "clk", stats))
        for key in STATISTICS if stats else ():
            row("internal", "bfn_pfb", kind, "clk", key, stats["count"], stats[key], "latencies")
    text.append("")

    # Partition registers at the top
    text += paragraph("Each partition's registers as seen at the top are its clk pin arrival plus "
                      "the internal figures (definition derived). The offsets are taken against "
                      "the mean (mn) and the median (md) of the top's clk flops.")
    text.append(f"    {'instance':<8} {'kind':<5} {'min':>8} {'mean':>8} {'max':>8}"
                f" {'min-mn':>8} {'mean-mn':>8} {'max-mn':>8} {'min-md':>8} {'mean-md':>8} {'max-md':>8}")
    for instance in args.partitions:
        _, pin = top["pins"].get(instance, {}).get("clk", ("-", None))
        for kind in ("flop", "sram"):
            stats = partition["groups"].get((kind, "clk"))
            values = [pin + stats[key] if pin is not None and stats else None for key in ("min", "mean", "max")]
            compared = [offsets(value) for value in values]
            text.append(f"    {instance:<8} {kind:<5} " + " ".join(number(value) for value in values) + " "
                        + " ".join(number(pair[0]) for pair in compared) + " "
                        + " ".join(number(pair[1]) for pair in compared))
            for key, value in zip(("min", "mean", "max"), values):
                row("at_top", instance, kind, "clk", key, stats["count"] if stats else "", value,
                    "derived", against=True)
    text.append("")
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-results", type=pathlib.Path, default=ROOT / "build/top/results/ihp-sg13g2/bfn_top/base")
    parser.add_argument("--pfb-results", type=pathlib.Path, default=ROOT / "build/pfb/results/ihp-sg13g2/bfn_pfb/base")
    parser.add_argument("--pfb-views", type=pathlib.Path, default=ROOT / "build/pfb/views")
    parser.add_argument("--top-signoff", type=pathlib.Path, default=ROOT / "build/signoff/bfn_top")
    parser.add_argument("--pfb-signoff", type=pathlib.Path, default=ROOT / "build/signoff/bfn_pfb")
    parser.add_argument("--top-stage", default="6_final")
    parser.add_argument("--pfb-stage", default="6_final")
    parser.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--partitions", nargs="+", default=list(PARTITIONS))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/clock_arrival")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for name in ("top_results", "pfb_results", "pfb_views", "top_signoff", "pfb_signoff", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.out.mkdir(parents=True, exist_ok=True)
    report = args.out / "clock_arrival.txt"
    report.unlink(missing_ok=True)

    # Sessions, the top's and the partition's of a corner side by side
    sessions = [(level, corner) for corner in args.corners for level in args.levels]
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        started = {pool.submit(run_session, level, corner, args): (level, corner) for level, corner in sessions}
        for future in concurrent.futures.as_completed(started):
            runs[started[future]] = future.result()

    problems = []
    empty = {"groups": {}, "pins": {}}
    found = {}
    for key in sessions:
        figures = read_figures(runs[key], *key, problems)
        if figures is not None:
            check_session(figures, *key, args, problems)
            found[key] = figures
    problems += [f"the {level} was not timed" for level in LEVELS if level not in args.levels]
    problems += [f"corner {corner} was not timed" for corner in CORNERS if corner not in args.corners]

    # ------------------------------------------------------------------------
    # Record
    # ------------------------------------------------------------------------

    text = ["Clock arrival of bfn_top and bfn_pfb", "", "1 Inputs", ""]
    text += paragraph("Both levels are timed from their final layouts in the func mode of their own "
                      "SDC, with every clock propagated and one corner a session. Times are in ns "
                      "from the clock's port: the top's clock ports, or the partition's clk pin in "
                      "its own session. The sessions read the following layouts and parasitics.")
    text.append(f"    top layout       {args.top_results / (args.top_stage + '.odb')}")
    text.append(f"    partition layout {args.pfb_results / (args.pfb_stage + '.odb')}")
    text.append(f"    partition views  {args.pfb_views}")
    text.append(f"    partitions       {' '.join(args.partitions)}")
    for level, corner in sessions:
        text.append(f"    {level + ' ' + corner:<16} {runs[(level, corner)]['source']}")
    text.append("")

    text += paragraph("2 Definitions")
    text += paragraph("Each figure names one of these definitions.")
    for name, meaning in DEFINITIONS.items():
        lines = textwrap.wrap(meaning, 80)
        text.append(f"    {name:<10} {lines[0]}")
        text += [f"    {'':<10} {line}" for line in lines[1:]]
    text.append("")
    text += paragraph("Flops are the register clock pins outside block macros, so the mean of the "
                      "top's clk flops is sign-off's clock_arrival figure, the reference of the port "
                      "budgets. SRAM pins are the macros' clock pins with a clock-to-output arc "
                      "(A_CLK), which latencies counts. A_BIST_CLK has checks only and is left out. "
                      "The median is taken over the same pins. A derived figure adds the figures of "
                      "two sessions: in its own session the partition's clk pin is driven by "
                      "sg13g2_buf_2 (its SDC), not by the top's tree.")
    text += paragraph("3 Arrivals")

    rows = []
    for index, corner in enumerate(args.corners, start=1):
        text += corner_tables(index, corner, found.get(("top", corner), empty),
                              found.get(("partition", corner), empty), args, rows)

    with open(args.out / "clock_arrival.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "section", "instance", "kind", "clock", "figure", "pins", "arrival_ns",
                         "minus_top_clk_mean_ns", "minus_top_clk_median_ns", "definition"])
        writer.writerows(rows)

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    if problems:
        text += paragraph("4 Problems")
        text += [f"    {problem}" for problem in problems]
        text.append("")
        text.append(f"FAIL clock arrival: {len(problems)} problems, first: {problems[0]}")
    else:
        spread = []
        for corner in args.corners:
            top = found[("top", corner)]
            mean = top["groups"][("flop", "clk")]["mean"]
            pins = [top["pins"][instance]["clk"][1] - mean for instance in args.partitions]
            spread.append(f"{corner} clk mean {mean:.3f}, partition pins {min(pins):+.3f} to {max(pins):+.3f}")
        text.append(f"PASS clock arrival: {len(args.corners)} corners, {len(args.partitions)} partitions, "
                    + "; ".join(spread) + " ns")
    report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
