#!/usr/bin/env python3
# ============================================================================
# fill_timing.py : setup and hold of a level with grounded metal fill
# ============================================================================
"""Setup and hold of one level with its metal fill tied to VSS, against the
same layout without fill, in the modes and corners of its sign-off run.

    fill_timing.py --config signoff/bfn_pfb.toml --run build/signoff/bfn_pfb \\
        --database FILLED.odb --out build/checks/fill_timing/bfn_pfb
    fill_timing.py ... --reuse      (the extraction that an earlier run left in --out)

Sign-off's extraction ignores the dbFill objects, so the filled database is
extracted twice in sign-off's way: once with every fill shape made a
special wire of VSS and once with the fill removed. Each check takes the
worse of the two net by net. The timer reads the extraction without fill
for early delays and the one with fill for late delays, so setup sees the
fill on the launch clock and the data and none on the capture clock, hold
the reverse, and the common clock path cancels. The figures without fill
come from sessions that read the extraction without fill alone.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/fill_timing.tcl"

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
SCALES = ("1.01", "1.02", "1.03", "1.04", "1.05", "1.07", "1.10")
SIDES = ("fill", "nofill")


class Failure(Exception):
    pass


def say(text):
    print(f"fill_timing: {text}", flush=True)


# ============================================================================
# Sign-off configuration and run
# ============================================================================

def config_modes(path):
    """[(mode, [sdc files])] of the configuration or of the files it includes."""
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path} cannot be read ({error})")
    if "mode" in config:
        return [(entry["name"], list(entry["sdc"])) for entry in config["mode"]]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = config_modes(ROOT / name)
        if found:
            return found
    return []


def tcl_settings(path):
    """{name: value} of the 'set ::so::NAME VALUE' lines of a sign-off script;
    a list value becomes a Python list."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"{path} cannot be read ({error})")
    found = {}
    for name, value in re.findall(r"^set ::so::(\w+) (.*)$", text, re.M):
        if value.startswith("[list"):
            found[name] = re.findall(r'"([^"]*)"', value)
        else:
            found[name] = value.strip('"')
    return found


class Run:
    """One sign-off run folder, with its paths moved to where they are now."""

    def __init__(self, folder):
        self.folder = folder
        self.extraction = sorted((folder / "parasitics").glob("*.tcl"))
        if len(self.extraction) != 1:
            raise Failure(f"{folder}/parasitics holds {len(self.extraction)} extraction scripts, not one")
        settings = tcl_settings(self.extraction[0])
        self.old_folder = str(pathlib.PurePath(settings["here"]).parent)
        self.rules = pathlib.Path(settings["rules"])
        cuts = settings["cuts"]
        self.cuts = " ".join(cuts)
        if len(cuts) % 2 or not self.rules.exists():
            raise Failure(f"{self.extraction[0]} gives no usable rules or cut resistances")

    def moved(self, path, old_root):
        for old, new in ((self.old_folder, self.folder), (old_root, ROOT)):
            if path == old or path.startswith(old + "/"):
                return new / path[len(old) + 1:]
        return pathlib.Path(path)

    def session(self, mode, corner):
        """Liberty files, SDC files (from the repository's root), variables,
        and the sign-off SPEF and constraints of one mode and corner."""
        here = self.folder / "timing" / mode / corner
        settings = tcl_settings(here / "sta.tcl")
        old_root = settings["root"]
        libraries = [self.moved(path, old_root) for path in settings["libs"]]
        sdc = [str(self.moved(path, old_root).relative_to(ROOT)) for path in settings["sdc"]]
        for path in libraries:
            if not path.exists():
                raise Failure(f"{mode} {corner}: sign-off's Liberty {path} is missing")
        return {
            "libraries": libraries,
            "sdc": sdc,
            "variables": settings["vars"],
            "spef": self.moved(settings["spef"], old_root),
            "constraints": here / "effective.sdc",
            "facts": here / "sta.tsv",
        }


def signoff_worst(facts):
    """{'max': ns, 'min': ns} of sign-off's own session."""
    worst = {}
    try:
        for line in facts.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "worst" and len(words) == 3:
                worst[words[1]] = float(words[2])
    except (OSError, ValueError):
        pass
    return worst


def derates(path):
    try:
        return sorted(line.strip() for line in path.read_text().splitlines() if line.startswith("set_timing_derate"))
    except OSError:
        return None


# ============================================================================
# Extraction
# ============================================================================

# Lines of the extraction log, besides the script's own
EXTRACT_LINES = re.compile(r"^\[INFO RCX-(0029|0040|0045|0431|0435|0436|0439|0440|0442|0443)\] ")


def run_tool(environment, folder, log, threads, timeout):
    """(exit status or a reason, seconds)."""
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(SCRIPT)]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=folder, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = f"timed out after {timeout} s"
    return status, time.monotonic() - start


def extract(side, args, run):
    folder = args.out / "extraction"
    environment = dict(os.environ, FILL_STEP="extract", FILL_SIDE=side, FILL_DATABASE=str(args.database),
                       FILL_RULES=str(run.rules), FILL_CUTS=run.cuts, FILL_SPEF=str(folder / f"{side}.raw"),
                       FILL_DESIGN=str(folder / "design.odb"))
    (folder / f"{side}.raw").unlink(missing_ok=True)
    status, seconds = run_tool(environment, folder, folder / f"{side}.log", 1, args.timeout)
    say(f"extraction {side}: exit {status}, {seconds:.0f} s")
    return status, seconds


def extraction_problems(side, status, folder):
    log = folder / f"{side}.log"
    problems = []
    if status != 0:
        problems.append(f"extraction {side}: exit {status}{stop_reason(log)}")
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if not line.strip() or line.startswith("fill_timing: ") or EXTRACT_LINES.match(line):
            continue
        problems.append(f"extraction {side}: unparsed line '{line.strip()}'")
    if status == 0 and f"fill_timing: extracted {side}" not in lines:
        problems.append(f"extraction {side}: no closing line in {log}")
    return problems


def stop_reason(log):
    if not log.exists():
        return ""
    stops = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("fill_timing: stop")]
    return f": {stops[-1][len('fill_timing: stop '):]}" if stops else f", see {log}"


def header_line(text, key):
    match = re.search(rf"^\*{key} (.*)$", text.split("*NAME_MAP", 1)[0][:4000], re.M)
    return match.group(1) if match else None


def corner_spefs(args, runs, problems):
    """Writes each corner's SPEF with and without fill, with sign-off's unit
    lines, and the scaled copies of the fill SPEF. Returns
    {corner: {'fill': path, 'nofill': path, 'scaled': {scale: path}, 'same': bool}}."""
    folder = args.out / "extraction"
    raw = {}
    for side in SIDES:
        try:
            raw[side] = (folder / f"{side}.raw").read_text()
        except OSError as error:
            raise Failure(f"no raw extraction {side} ({error})")
        if "*D_NET" not in raw[side] or header_line(raw[side], "C_UNIT") != "1 PF":
            raise Failure(f"the raw extraction {side} holds no net or no C_UNIT of 1 PF")

    # A plain slash in a name is part of the flat name, so sign-off then
    # gives the SPEF another divider
    names = raw["nofill"][:raw["nofill"].index("*D_NET")]
    divider = "|" if re.search(r"^\*\d+ \S*[^\\\s]/", names, re.M) else "/"

    found = {}
    for corner in args.corners:
        reference = runs[corner]["spef"]
        try:
            with open(reference) as stream:
                head = stream.read(4000)
        except OSError as error:
            raise Failure(f"sign-off's SPEF of {corner} cannot be read ({error})")
        units = {key: header_line(head, key) for key in ("C_UNIT", "R_UNIT", "DIVIDER")}
        if None in units.values():
            raise Failure(f"{reference} lacks a unit or divider line")
        if units["DIVIDER"] != divider:
            problems.append(f"{corner}: sign-off's SPEF has divider {units['DIVIDER']}, the extraction's names want {divider}")
        capacitance, unit = units["C_UNIT"].split()
        entry = {"scaled": {}}
        for side in SIDES:
            text = raw[side]
            for key in ("C_UNIT", "R_UNIT", "DIVIDER"):
                text = re.sub(rf"^\*{key} .*$", f"*{key} {units[key]}", text, count=1, flags=re.M)
            entry[side] = folder / f"{side}_{corner}.spef"
            entry[side].write_text(text)
            if side == "fill":
                for scale in args.scales:
                    scaled = re.sub(r"^\*C_UNIT .*$", f"*C_UNIT {float(capacitance) * float(scale):.6g} {unit}",
                                    text, count=1, flags=re.M)
                    entry["scaled"][scale] = folder / f"fill_{corner}_x{scale}.spef"
                    entry["scaled"][scale].write_text(scaled)
            else:
                entry["same"] = body_digest(text) == body_digest(reference.read_text())
        found[corner] = entry
    return found


def body_digest(text):
    return hashlib.sha256(re.sub(r"^\*DATE .*$", "", text, count=1, flags=re.M).encode()).hexdigest()


def reused_spefs(args):
    folder = args.out / "extraction"
    found = {}
    for corner in args.corners:
        entry = {side: folder / f"{side}_{corner}.spef" for side in SIDES}
        entry["scaled"] = {scale: folder / f"fill_{corner}_x{scale}.spef" for scale in args.scales}
        entry["same"] = None
        found[corner] = entry
    return found


# ============================================================================
# Timing sessions
# ============================================================================

FIGURE = r"worst (-?\d+\.\d+) tns (-?\d+\.\d+) failing (\d+)"
SESSION_LINES = {
    "annotation": re.compile(r"^fill_timing: unannotated drivers (\d+) partially (\d+)$"),
    "setup": re.compile(rf"^fill_timing: setup {FIGURE}$"),
    "hold": re.compile(rf"^fill_timing: hold {FIGURE}$"),
    "scale": re.compile(rf"^fill_timing: scale (\S+) setup {FIGURE}$"),
    "done": re.compile(r"^fill_timing: done$"),
}

# Sign-off reads the Liberty of every SRAM of the kit, and those that the
# layout does not place have no LEF master. The warning lists them, one a
# line.
UNUSED_MASTERS = re.compile(r"^\[WARNING ORD-2056\] The following (\d+) liberty cell\(s\) do not have LEF masters")


def run_session(mode, corner, side, args, inputs, spefs):
    name = f"{mode}_{corner}_{side}"
    folder = args.out / "sessions" / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    late = spefs[side]
    scaled = spefs["scaled"] if side == "fill" else {}
    environment = dict(os.environ, FILL_STEP="timing", FILL_DESIGN=str(args.out / "extraction/design.odb"),
                       FILL_LIBERTY=" ".join(str(path) for path in inputs["libraries"]),
                       FILL_SDC=" ".join(inputs["sdc"]), FILL_VARIABLES=" ".join(inputs["variables"]),
                       FILL_ROOT=str(ROOT), FILL_SPEF_MIN=str(spefs["nofill"]), FILL_SPEF_MAX=str(late),
                       FILL_SCALED=" ".join(f"{scale} {path}" for scale, path in scaled.items()),
                       FILL_REPORT=str(folder / "paths.rpt"), FILL_CONSTRAINTS=str(folder / "constraints.sdc"))
    status, seconds = run_tool(environment, folder, folder / "session.log", args.threads, args.timeout)
    say(f"{mode} {corner} {side}: exit {status}, {seconds:.0f} s")
    return {"status": status, "seconds": seconds, "folder": folder}


def read_session(key, result, inputs, problems):
    """Figures of one session, every problem appended."""
    mode, corner, side = key
    name = f"{mode} {corner} {side}"
    log = result["folder"] / "session.log"
    figures = {"scales": {}}
    if result["status"] != 0:
        problems.append(f"{name}: exit {result['status']}{stop_reason(log)}")
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    listed = 0
    for line in lines:
        if listed:
            listed -= 1
            if re.fullmatch(r"\s+\S+", line):
                continue
        if not line.strip():
            continue
        if match := UNUSED_MASTERS.match(line):
            listed = int(match.group(1))
            continue
        for kind, pattern in SESSION_LINES.items():
            if match := pattern.match(line):
                break
        else:
            if not line.startswith("fill_timing: stop"):
                problems.append(f"{name}: unparsed line '{line.strip()}'")
            continue
        if kind == "annotation":
            figures[kind] = (int(match.group(1)), int(match.group(2)))
        elif kind in ("setup", "hold"):
            figures[kind] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
        elif kind == "scale":
            figures["scales"][match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
        else:
            figures[kind] = True

    if result["status"] == 0:
        for kind in ("annotation", "setup", "hold", "done"):
            if kind not in figures:
                problems.append(f"{name}: no {kind} line in {log}")
        report = result["folder"] / "paths.rpt"
        if not report.exists() or report.stat().st_size == 0:
            problems.append(f"{name}: no path report {report}")
        own, signoff = derates(result["folder"] / "constraints.sdc"), derates(inputs["constraints"])
        if own is None or signoff is None:
            problems.append(f"{name}: no derates to compare ({inputs['constraints']})")
        elif own != signoff:
            problems.append(f"{name}: derates {own} differ from sign-off's {signoff}")
    return figures


# ============================================================================
# Record
# ============================================================================

def signed(value):
    return "-" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--run", type=pathlib.Path, required=True)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--scales", nargs="+", default=list(SCALES))
    parser.add_argument("--reuse", action="store_true")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    for name in ("config", "run", "database", "out"):
        setattr(args, name, getattr(args, name).resolve())
    args.scales = sorted(args.scales, key=float)
    (args.out / "extraction").mkdir(parents=True, exist_ok=True)
    summary_file = args.out / "fill_timing.txt"
    summary_file.unlink(missing_ok=True)
    level = args.config.name.removesuffix(".toml")
    problems = []

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    try:
        if not args.database.exists():
            raise Failure(f"no database {args.database}")
        modes = dict(config_modes(args.config))
        if not modes:
            raise Failure(f"{args.config} names no mode")
        chosen = args.modes or list(modes)
        unknown = [mode for mode in chosen if mode not in modes]
        if unknown:
            raise Failure(f"{args.config} has no mode {unknown[0]}")
        run = Run(args.run)
        inputs = {}
        for mode in chosen:
            for corner in args.corners:
                inputs[(mode, corner)] = run.session(mode, corner)
                if inputs[(mode, corner)]["sdc"] != modes[mode]:
                    raise Failure(f"{mode} {corner}: the run read {inputs[(mode, corner)]['sdc']}, "
                                  f"the configuration names {modes[mode]}")
    except (Failure, KeyError, OSError, ValueError) as error:
        say(f"inputs: {error}")
        print(f"FAIL {level} fill timing: inputs unusable")
        return 1

    # ------------------------------------------------------------------------
    # Extraction
    # ------------------------------------------------------------------------

    timings = {}
    if args.reuse:
        spefs = reused_spefs(args)
        say(f"extraction reused from {args.out / 'extraction'}")
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            done = dict(zip(SIDES, pool.map(lambda side: extract(side, args, run), SIDES)))
        for side, (status, seconds) in done.items():
            timings[f"extraction {side}"] = seconds
            problems += extraction_problems(side, status, args.out / "extraction")
        spefs = None
        if not problems:
            try:
                spefs = corner_spefs(args, {corner: inputs[(chosen[0], corner)] for corner in args.corners}, problems)
            except (Failure, OSError) as error:
                problems.append(str(error))
        for side in SIDES:
            (args.out / "extraction" / f"{side}.raw").unlink(missing_ok=True)
        if spefs is None:
            for problem in problems:
                say(f"FAIL {problem}")
            print(f"FAIL {level} fill timing: extraction failed")
            return 1

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------

    keys = [(mode, corner, side) for side in SIDES for mode in chosen for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        started = {pool.submit(run_session, *key, args, inputs[key[:2]], spefs[key[1]]): key for key in keys}
        for future in concurrent.futures.as_completed(started):
            results[started[future]] = future.result()
    figures = {key: read_session(key, results[key], inputs[key[:2]], problems) for key in keys}

    # The fill session reads the fill extraction on the late side, so its
    # annotation must be that of the session without fill
    for mode in chosen:
        for corner in args.corners:
            counts = {side: figures[(mode, corner, side)].get("annotation") for side in SIDES}
            if None not in counts.values() and counts["fill"] != counts["nofill"]:
                problems.append(f"{mode} {corner}: drivers without parasitics {counts['fill'][0]} with fill, "
                                f"{counts['nofill'][0]} without")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    negative = []
    margins = {}
    rows = []
    for mode in chosen:
        for corner in args.corners:
            fill, nofill = figures[(mode, corner, "fill")], figures[(mode, corner, "nofill")]
            for check in ("setup", "hold"):
                if check in fill and fill[check][0] < 0:
                    negative.append(f"{mode} {corner} {check} {fill[check][0]:+.4f} ns, "
                                    f"{fill[check][2]} endpoints, TNS {fill[check][1]:.4f} ns")
            failing = [scale for scale, values in fill["scales"].items() if values[0] < 0]
            if "setup" in fill and fill["setup"][0] < 0:
                margins[(mode, corner)] = "1.00"
            elif failing:
                margins[(mode, corner)] = failing[0]
            elif len(fill["scales"]) == len(args.scales):
                margins[(mode, corner)] = f">{args.scales[-1]}"
            else:
                margins[(mode, corner)] = "-"
            worst = signoff_worst(inputs[(mode, corner)]["facts"])
            same = spefs[corner]["same"]
            if same and "setup" in nofill and "hold" in nofill and worst:
                for check, side in (("setup", "max"), ("hold", "min")):
                    if abs(nofill[check][0] - worst.get(side, float("nan"))) > 0.0002 or side not in worst:
                        problems.append(f"{mode} {corner}: {check} without fill {nofill[check][0]:+.4f} ns, "
                                        f"sign-off's {worst.get(side)}")
            rows.append((mode, corner, fill, nofill, margins[(mode, corner)],
                         results[(mode, corner, "fill")]["seconds"], results[(mode, corner, "nofill")]["seconds"]))

    def value(found, check, index=0):
        return found[check][index] if check in found else None

    text = [f"Fill timing of {level}", "",
            f"database    {args.database}", f"sign-off    {args.run}",
            f"extraction  {'reused' if args.reuse else 'made'} in {args.out / 'extraction'}"]
    for corner in args.corners:
        same = spefs[corner]["same"]
        text.append(f"{corner}  extraction without fill "
                    + {True: "identical to sign-off's", False: "differs from sign-off's", None: "not compared"}[same])
    text += ["", "Slack in ns. Margin is the scale on the fill extraction's capacitance at which setup first fails.", ""]
    text.append(f"{'':<6} {'':<16} {'setup':>8} {'setup':>8} {'setup':>8} {'hold':>8} {'hold':>8} {'hold':>8}"
                f" {'':>7} {'time':>7} {'time':>7}")
    text.append(f"{'mode':<6} {'corner':<16} {'no fill':>8} {'fill':>8} {'TNS':>8} {'no fill':>8} {'fill':>8} {'TNS':>8}"
                f" {'margin':>7} {'fill':>7} {'no fill':>7}")
    for mode, corner, fill, nofill, margin, fill_seconds, nofill_seconds in rows:
        text.append(f"{mode:<6} {corner:<16} {signed(value(nofill, 'setup')):>8} {signed(value(fill, 'setup')):>8}"
                    f" {signed(value(fill, 'setup', 1)):>8} {signed(value(nofill, 'hold')):>8}"
                    f" {signed(value(fill, 'hold')):>8} {signed(value(fill, 'hold', 1)):>8}"
                    f" {margin:>7} {fill_seconds:6.0f}s {nofill_seconds:6.0f}s")
    text.append("")
    for mode, corner, fill, _, _, _, _ in rows:
        steps = ", ".join(f"x{scale} {values[0]:+.4f}" for scale, values in fill["scales"].items())
        text.append(f"setup by scale, {mode} {corner}: {steps or 'none'}")
    for name, seconds in timings.items():
        text.append(f"{name}: {seconds:.0f} s")

    failing_scales = [margin for margin in margins.values() if not margin.startswith((">", "-"))]
    if failing_scales:
        level_margin = min(failing_scales, key=float)
    elif all(margin.startswith(">") for margin in margins.values()):
        level_margin = f">{args.scales[-1]}"
    else:
        level_margin = "unknown"
    text += ["", f"margin of {level}: setup first fails at fill capacitance x{level_margin}"]
    summary_file.write_text("\n".join(text) + "\n")
    (args.out / "fill_timing.json").write_text(json.dumps({
        "level": level, "margin": level_margin,
        "sessions": {" ".join(key): {"figures": figures[key], "seconds": round(results[key]["seconds"], 1),
                                     "status": str(results[key]["status"])} for key in keys},
        "extraction_seconds": {name: round(seconds, 1) for name, seconds in timings.items()},
    }, indent=1) + "\n")

    print("\n".join(text))
    for problem in problems:
        say(f"FAIL {problem}")
    for item in negative:
        say(f"FAIL negative slack with fill: {item}")
    if problems or negative:
        print(f"FAIL {level} fill timing: {len(problems)} problems, {len(negative)} negative checks with fill, "
              f"margin x{level_margin}")
        return 1
    print(f"PASS {level} fill timing: {len(keys)} sessions, margin x{level_margin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
