#!/usr/bin/env python3
# ============================================================================
# handoff.py : collect and record the hand-off views
# ============================================================================
"""Collect the hand-off views of bfn_pfb and bfn_top from the databases and
sign-off runs of make signoff, write one flattened SDC per mode, and record
every file in MANIFEST.tsv. A missing view, or one older than the database
it comes from, stops the hand-off before anything is written.

    handoff.py --out build/handoff
    handoff.py --top-signoff build/signoff/top_signoff_8 --netlist-sim build/checks/eco9/netlist_sim --out DIR
"""

import argparse
import concurrent.futures
import datetime
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

# ============================================================================
# Defaults
# ============================================================================

PFB_RESULTS = "build/pfb/results/ihp-sg13g2/bfn_pfb/base"
TOP_RESULTS = "build/top/results/ihp-sg13g2/bfn_top/base"
PFB_VIEWS = "build/pfb/views"
PFB_SIGNOFF = "build/signoff/bfn_pfb"
TOP_SIGNOFF = "build/signoff/bfn_top"
NETLIST_SIM = "build/checks/netlist_sim"
GRID_REPORT = "build/checks/grid_report"

MODES = {
    "func": {"test_mode": "0", "scan_en": "0", "clk": 7.233},
    "mbist": {"test_mode": "0", "scan_en": "0", "clk": 7.233},
    "shift": {"test_mode": "1", "scan_en": "1", "clk": 50.0},
}
SPEF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SDC_CORNER = "slow_1p08V_125C"
SDC_SOURCES = {"bfn_pfb": "flow/pfb/bfn_pfb.sdc", "bfn_top": "flow/top/bfn_top.sdc"}
SIM_LOGS = ["run.test=bist.log", "run.test=tap.log", "build.log"]


def fail(message):
    sys.exit(f"handoff: FAIL, {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# ============================================================================
# Plan
# ============================================================================

class View:
    def __init__(self, name, source, databases, run):
        self.name = name
        self.source = pathlib.Path(source)
        self.databases = [pathlib.Path(path) for path in databases]
        self.run = run


def signoff_run(folder):
    """Verdict, inputs and level name of a sign-off run, with its label for the manifest."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        return None, {}, None, f"signoff {folder}"
    try:
        report = json.loads(path.read_text())
        return (report["verdict"], report["inputs"], report.get("name"),
                f"signoff {folder} ({report['verdict']})")
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} cannot be read ({error!r})")


def plan(args, pfb_run, top_run):
    pfb_results, top_results = pathlib.Path(args.pfb_results), pathlib.Path(args.top_results)
    pfb_views, sim = pathlib.Path(args.pfb_views), pathlib.Path(args.netlist_sim)
    pfb_odb, top_odb = pfb_results / "6_final.odb", top_results / "6_final.odb"
    pfb_flow = f"flow {pfb_results}"
    top_flow = f"flow {top_results}"
    views = [
        View("bfn_pfb.gds", pfb_views / "bfn_pfb.gds", [pfb_odb], f"views-pfb {pfb_views}"),
        View("bfn_pfb.lef", pfb_views / "bfn_pfb.lef", [pfb_odb], f"views-pfb {pfb_views}"),
        View("bfn_pfb.v", pfb_results / "6_final.v", [pfb_odb], pfb_flow),
        View("bfn_top.gds", top_results / args.gds_name, [top_odb], top_flow),
        View("bfn_top.lef", top_results / "bfn_top.lef", [top_odb], f"views-top {top_results}"),
        View("bfn_top.v", top_results / "6_final.v", [top_odb], top_flow),
    ]
    for corner in ("slow", "typ", "fast"):
        views.append(View(f"bfn_pfb_{corner}.lib", pfb_views / f"bfn_pfb_{corner}.lib", [pfb_odb],
                          f"views-pfb {pfb_views}"))
        views.append(View(f"bfn_top_{corner}.lib", top_results / f"bfn_top_{corner}.lib", [top_odb],
                          f"views-top {top_results}"))
    # Sign-off's own extraction, or one given as a template with CORNER
    pfb_spef = args.pfb_spef or f"{args.pfb_signoff}/parasitics/CORNER.spef"
    top_spef = args.top_spef or f"{args.top_signoff}/parasitics/CORNER.spef"
    for short, corner in SPEF_CORNERS.items():
        views.append(View(f"bfn_pfb_{short}.spef", pathlib.Path(pfb_spef.replace("CORNER", corner)),
                          [pfb_odb], pfb_run if not args.pfb_spef else f"extraction {pfb_spef}"))
        views.append(View(f"bfn_top_{short}.spef", pathlib.Path(top_spef.replace("CORNER", corner)),
                          [top_odb], top_run if not args.top_spef else f"extraction {top_spef}"))

    # The grid report must postdate both IR solutions
    solutions = [pathlib.Path(folder) / "ir" / f"{net}.current.csv"
                 for folder in (args.pfb_signoff, args.top_signoff) for net in ("VDD", "VSS")]
    for name in ("grid_report.txt", "grid_report.json"):
        views.append(View(name, pathlib.Path(args.grid_report) / name, solutions, f"grid_report.py {args.grid_report}"))

    # The netlist runs must postdate both final netlists
    netlists = [pfb_results / "6_final.v", top_results / "6_final.v"]
    for name in SIM_LOGS:
        views.append(View(f"netlist_sim/{name}", sim / name, netlists, f"netlist-sim {sim}"))
    return views


# ============================================================================
# Checks before copying
# ============================================================================

def check(args, views, inputs, pfb_name, top_name):
    problems = []
    for view in views:
        if not view.source.is_file():
            problems.append(f"missing {view.name}: {view.source}")
            continue
        for database in view.databases:
            if not database.is_file():
                problems.append(f"missing database of {view.name}: {database}")
            elif view.source.stat().st_mtime < database.stat().st_mtime:
                problems.append(f"stale {view.name}: {view.source} ({stamp(view.source)}) is older than "
                                f"{database} ({stamp(database)})")

    # The top was built on the partition views that are handed off
    top_odb = pathlib.Path(args.top_results) / "6_final.odb"
    for name in ("bfn_pfb.lef", "bfn_pfb_slow.lib"):
        view = pathlib.Path(args.pfb_views) / name
        if view.is_file() and top_odb.is_file() and top_odb.stat().st_mtime < view.stat().st_mtime:
            problems.append(f"stale bfn_top: {top_odb} is older than the partition view {view}")

    # Levels named in the manifest
    if inputs["top"] and top_name != args.top_level:
        problems.append(f"{args.top_signoff} is the sign-off run of {top_name}, not {args.top_level}")
    if inputs["pfb"] and pfb_name != args.pfb_level:
        problems.append(f"{args.pfb_signoff} is the sign-off run of {pfb_name}, not {args.pfb_level}")

    ready = pathlib.Path(args.pfb_views) / "READY"
    if not ready.is_file() or "from 6_final" not in ready.read_text():
        problems.append(f"{ready} does not say that the partition views come from 6_final")

    for name in SIM_LOGS[:2]:
        log = pathlib.Path(args.netlist_sim) / name
        if log.is_file() and "BENCH PASS" not in log.read_text(errors="replace"):
            problems.append(f"{log} does not end in BENCH PASS")
    verdict_line = pathlib.Path(args.grid_report) / "grid_report.txt"
    if verdict_line.is_file() and not verdict_line.read_text().rstrip().endswith("grid_report: PASS"):
        problems.append(f"{verdict_line} does not end in PASS")

    # Each sign-off run must have read the databases and views handed off
    pfb_results, top_results = pathlib.Path(args.pfb_results), pathlib.Path(args.top_results)
    judged = {
        "pfb": [pfb_results / "6_final.odb", pfb_results / args.gds_name, pathlib.Path(args.pfb_views) / "bfn_pfb.gds"],
        "top": [top_results / "6_final.odb", top_results / args.gds_name]
               + [pathlib.Path(args.pfb_views) / name for name in
                  ("bfn_pfb.lef", "bfn_pfb_slow.lib", "bfn_pfb_typ.lib", "bfn_pfb_fast.lib")],
    }
    for level, paths in judged.items():
        if not inputs[level]:
            problems.append(f"missing sign-off run of {level}: no report.json with inputs")
            continue
        hashes = set(inputs[level].values())
        for path in paths:
            if path.is_file() and sha256(path) not in hashes:
                problems.append(f"{path} is not among the inputs of the {level} sign-off run")
    return problems


# ============================================================================
# Flattened constraints
# ============================================================================

WRITE_SDC = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) {mode}
{read_sdc}
write_sdc -no_timestamp -digits 6 {out}
puts "handoff: wrote {out}"
"""

READ_BACK = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
read_sdc {sdc}
puts "handoff: read back [llength [all_clocks]] clocks"
"""


def libraries(design, netlist, pfb_views):
    """Slow-corner Liberty of the cells, the SRAMs and, at the top, the partition."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    libs = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{SDC_CORNER}.lib"]
    text = pathlib.Path(netlist).read_text()
    for macro in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s+\S+\s*\(", text))):
        libs.append(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{SDC_CORNER}.lib")
    if design == "bfn_top":
        libs.append(str(pathlib.Path(pfb_views) / f"bfn_pfb_{SDC_CORNER.split('_')[0]}.lib"))
    for lib in libs:
        if not pathlib.Path(lib).is_file():
            fail(f"{lib} does not exist")
    return libs


def session(tool, script, log):
    with open(log, "w") as stream:
        try:
            run = subprocess.run([tool, "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                 stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"{script}: {error}"
    text = pathlib.Path(log).read_text(errors="replace")
    bad = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")
           or ("[WARNING" in line and "not found" in line)]
    if run.returncode != 0 or bad:
        return f"{script} ended with status {run.returncode}: {' / '.join(bad[:3])} (log {log})"
    return None


def sdc_problems(path, mode):
    """Case analysis and clock of the mode, and no trace of the project's environment."""
    text = pathlib.Path(path).read_text()
    expected = MODES[mode]
    problems = []
    for port in ("test_mode", "scan_en"):
        if not re.search(rf"^set_case_analysis {expected[port]} \[get_ports {{?{port}}}?\]", text, re.M):
            problems.append(f"no set_case_analysis {expected[port]} on {port}")
    clock = re.search(r"^create_clock -name clk -period ([\d.]+)", text, re.M)
    if not clock or abs(float(clock.group(1)) - expected["clk"]) > 1e-6:
        problems.append(f"clk period {clock.group(1) if clock else 'missing'}, expected {expected['clk']}")
    for word in ("source ", "SIGNOFF_MODE", "at_mean_arrival"):
        if word in text:
            problems.append(f"still holds '{word.strip()}'")
    return [f"{path}: {problem}" for problem in problems]


def write_constraints(args, out, work):
    sources = {
        "bfn_pfb": (pathlib.Path(args.pfb_results), pathlib.Path(args.pfb_signoff)),
        "bfn_top": (pathlib.Path(args.top_results), pathlib.Path(args.top_signoff)),
    }
    jobs = []
    for design, (results, run) in sources.items():
        netlist = results / "6_final.v"
        libs = libraries(design, netlist, args.pfb_views)
        read_sdc = "\n".join(f"read_sdc {sdc}" for sdc in args.sdc[design])
        for mode in MODES:
            target = out / f"{design}_{mode}.sdc"
            writer = work / f"{design}_{mode}_write.tcl"
            writer.write_text(WRITE_SDC.format(libs=" ".join(libs), odb=results / "6_final.odb",
                                               spef=run / "parasitics" / f"{SDC_CORNER}.spef", mode=mode,
                                               read_sdc=read_sdc, out=target))
            reader = work / f"{design}_{mode}_read.tcl"
            reader.write_text(READ_BACK.format(libs=" ".join(libs), netlist=netlist, design=design, sdc=target))
            jobs.append((design, mode, target, writer, reader))

    def one(job):
        design, mode, target, writer, reader = job
        error = session("openroad", writer, work / f"{design}_{mode}_write.log")
        if error:
            return [error]
        if not target.is_file():
            return [f"{writer} wrote no {target}"]
        problems = sdc_problems(target, mode)
        if problems:
            return problems
        # A plain OpenSTA session without SIGNOFF_MODE or the sign-off helper
        error = session("sta", reader, work / f"{design}_{mode}_read.log")
        return [error] if error else []

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(one, jobs))
    problems = [problem for result in results for problem in result]
    if problems:
        fail("flattened SDC:\n  " + "\n  ".join(problems))
    return [(target.name, design, mode) for design, mode, target, _, _ in jobs]


# ============================================================================
# Hand-off
# ============================================================================

def commit(built):
    # make signoff notes the commit that it built from
    built = pathlib.Path(built)
    if built.is_file():
        return built.read_text().strip()
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the commit ({error})")
    return head + ("+modified" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pfb-results", default=PFB_RESULTS)
    parser.add_argument("--top-results", default=TOP_RESULTS)
    parser.add_argument("--pfb-views", default=PFB_VIEWS)
    parser.add_argument("--pfb-signoff", default=PFB_SIGNOFF)
    parser.add_argument("--top-signoff", default=TOP_SIGNOFF)
    parser.add_argument("--netlist-sim", default=NETLIST_SIM, help="make netlist-sim's work folder")
    parser.add_argument("--grid-report", default=GRID_REPORT, help="grid_report.py's output folder")
    parser.add_argument("--out", required=True, help="empty or new folder for the views")
    parser.add_argument("--threads", type=int, default=2, help="OpenROAD sessions at a time")
    parser.add_argument("--top-sdc", nargs="+", default=[SDC_SOURCES["bfn_top"]],
                        help="SDC files of the top, read in this order")
    parser.add_argument("--top-level", default="bfn_top", help="level of the top as its sign-off run names it")
    parser.add_argument("--pfb-level", default="bfn_pfb", help="level of the partition as its sign-off run names it")
    parser.add_argument("--gds-name", default="6_final.gds", help="GDS that each level's sign-off judged, in its results")
    parser.add_argument("--pfb-spef", help="partition SPEF with CORNER in its path, else sign-off's")
    parser.add_argument("--top-spef", help="top SPEF with CORNER in its path, else sign-off's")
    parser.add_argument("--release", help="release named in the manifest")
    parser.add_argument("--commit-file", default="build/checks/signoff.commit",
                        help="commit noted by make signoff")
    args = parser.parse_args()
    args.sdc = {"bfn_pfb": [SDC_SOURCES["bfn_pfb"]], "bfn_top": args.top_sdc}

    pfb_verdict, pfb_inputs, pfb_name, pfb_run = signoff_run(args.pfb_signoff)
    top_verdict, top_inputs, top_name, top_run = signoff_run(args.top_signoff)
    views = plan(args, pfb_run, top_run)
    problems = check(args, views, {"pfb": pfb_inputs, "top": top_inputs}, pfb_name, top_name)
    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        fail(f"{count}, nothing written:\n  " + "\n  ".join(problems))

    out = pathlib.Path(args.out)
    if out.exists() and any(out.iterdir()):
        fail(f"{out} is not empty")
    revision = commit(args.commit_file)

    # Constraints first, so that a failure leaves nothing behind
    rows = []
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as scratch:
        scratch = pathlib.Path(scratch)
        written = write_constraints(args, scratch, scratch)
        (out / "netlist_sim").mkdir(parents=True, exist_ok=True)
        for name, design, mode in written:
            shutil.copy2(scratch / name, out / name)
            run = top_run if design == "bfn_top" else pfb_run
            rows.append((name, f"{run}, write_sdc at {SDC_CORNER}, mode {mode}", " ".join(args.sdc[design])))
    for view in views:
        shutil.copy2(view.source, out / view.name)
        rows.append((view.name, view.run, str(view.source)))

    # Every file is hashed from the hand-off folder itself
    with open(out / "MANIFEST.tsv", "w") as stream:
        release = f"; release {args.release}" if args.release else ""
        stream.write(f"# Written by scripts/handoff.py at {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}"
                     f", commit {revision}; sign-off verdicts {args.pfb_level} {pfb_verdict}, {args.top_level} {top_verdict}"
                     f"{release}\n")
        stream.write("file\tbytes\tsha256\tproducing run\tsource\tcommit\n")
        for name, run, source in sorted(rows):
            path = out / name
            stream.write(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{run}\t{source}\t{revision}\n")
    print(f"handoff: PASS, {len(rows)} files in {out} (MANIFEST.tsv), commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
