#!/usr/bin/env python3
# ============================================================================
# check_view_arcs.py : Liberty view arcs against sign-off port slack
# ============================================================================

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "view_arcs.tcl"

ROLES = {"slow": r"slow|ss|wc", "typ": r"typ|tt|tc", "fast": r"fast|ff|bc"}
CHECKS = {"slow": ["setup"], "typ": ["setup", "hold"], "fast": ["hold"]}

# Allowed difference between sign-off's slack and the prediction, in ns
# (see tolerance()). The same port paths timed once with each standard-cell
# Liberty revision moved by up to 3.5 % of the arc and the mean arrival
# (tms of bfn_top at slow: 0.081 ns in 2.32 ns), so 4 % of those is
# allowed at slow, on the side where the view reads less slack.
ROUNDING = 0.001
LIBRARY_SHARE = {"slow": 0.04, "typ": 0.0, "fast": 0.0}


class CannotRun(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise CannotRun(f"unreadable Liberty at offset {position}")
            return
        position = found.end()
        comment, string, mark, word = found.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif mark:
            yield ("mark", mark)
        elif word:
            yield ("word", word)


def parse_liberty(path):
    stream = list(tokens(pathlib.Path(path).read_text().replace("\\\n", " ")))
    stack = [Group("root", [])]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            if index < len(stream) and stream[index] == ("mark", ";"):
                index += 1
            continue
        name = value
        index += 1
        mark = stream[index][1] if index < len(stream) else ""
        if mark == ":":
            words = []
            index += 1
            while stream[index] != ("mark", ";") and stream[index][1] != "}":
                words.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            if stream[index] == ("mark", ";"):
                index += 1
        elif mark == "(":
            arguments = []
            index += 1
            while stream[index] != ("mark", ")"):
                if stream[index][0] == "word":
                    arguments.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == ("mark", "{"):
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, arguments)
                if index < len(stream) and stream[index] == ("mark", ";"):
                    index += 1
        else:
            raise CannotRun(f"{path}: unexpected '{mark}' after {name}")
    libraries = stack[0].children("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise CannotRun(f"{path}: not one complete library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text) if isinstance(text, list) else text)
            if value]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    below = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    x0, x1 = axis[below], axis[below + 1]
    return values[below] + (values[below + 1] - values[below]) * (point - x0) / (x1 - x0)


def table_value(group, load):
    values = numbers(group.attributes["values"])
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise CannotRun(f"table {group.kind} has {len(values)} values and no index")
        return values[0]
    return interpolate(numbers(group.attributes["index_1"]), values, load)


def view_pins(path, cell_name):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise CannotRun(f"{path}: no cell {cell_name}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def view_arcs(pin, clock_pin, check, load):
    """(edge, value) of each arc from clock_pin: the constraint of an input, the delay of an output."""
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock_pin:
            continue
        kind = timing.attributes.get("timing_type", "")
        wanted = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling"),
                  "delay": ("rising_edge", "falling_edge")}[check]
        if kind not in wanted:
            continue
        edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
        tables = ("rise_constraint", "fall_constraint") if check != "delay" else ("cell_rise", "cell_fall")
        for table in tables:
            for group in timing.children(table):
                found.append((edge, table_value(group, load)))
    return found


# ============================================================================
# Constraints as read
# ============================================================================

def tcl_words(line):
    words, word, depth = [], "", 0
    for char in line:
        if char in "[{":
            depth += 1
        if char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        word += char
    if word:
        words.append(word)
    return words


def object_names(word):
    """The names inside [get_ports {a b}] or [get_pins x]."""
    inner = re.fullmatch(r"\[get_\w+\s+(.*)\]", word)
    if not inner:
        return [word.strip("{}")]
    text = inner.group(1).strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [name.strip("{}") for name in re.findall(r"\{[^}]*\}|\S+", text)]


def read_sdc(path):
    clocks, uncertainty, budgets, loads = {}, {}, {}, {}
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = tcl_words(line.strip())
        if not words or words[0].startswith("#"):
            continue
        command, options, objects = words[0], {}, []
        index = 1
        while index < len(words):
            word = words[index]
            if re.fullmatch(r"-[a-z_]+", word):
                takes = word in ("-name", "-period", "-waveform", "-clock", "-reference_pin")
                options[word] = words[index + 1] if takes else ""
                index += 2 if takes else 1
            else:
                objects.append(word)
                index += 1
        if command == "create_clock":
            period = float(options["-period"])
            waveform = numbers(options.get("-waveform", f"{{0 {period / 2}}}").strip("{}"))
            clocks[options["-name"].strip("{}")] = {
                "period": period, "rise": waveform[0], "fall": waveform[1],
                "sources": object_names(objects[-1]) if objects else []}
        elif command == "set_clock_uncertainty":
            value = float(objects[0])
            for clock in object_names(objects[-1]):
                for side in ("setup", "hold"):
                    if f"-{side}" in options or ("-setup" not in options and "-hold" not in options):
                        uncertainty[(clock, side)] = value
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(objects[0])
            clock = object_names(options["-clock"])[0] if "-clock" in options else ""
            reference = object_names(options["-reference_pin"])[0] if "-reference_pin" in options else ""
            edge = "fall" if "-clock_fall" in options else "rise"
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            for port in object_names(objects[-1]):
                for side in sides:
                    if (port, side) in budgets and budgets[(port, side)]["clock"] != clock:
                        raise CannotRun(f"{path}: {port} has {side} budgets on two clocks")
                    budgets[(port, side)] = {"value": value, "clock": clock, "edge": edge, "reference": reference}
        elif command == "set_load":
            value = float(objects[0])
            for port in object_names(objects[-1]):
                loads[port] = loads.get(port, 0.0) + value
    return clocks, uncertainty, budgets, loads


# ============================================================================
# Sign-off run
# ============================================================================

def corner_folders(run, mode):
    folder = run / "timing" / mode
    if not folder.is_dir():
        raise CannotRun(f"no folder {folder}; run sign-off with its timing first")
    found = {}
    for corner in sorted(path for path in folder.iterdir() if path.is_dir()):
        roles = [role for role, pattern in ROLES.items() if re.search(pattern, corner.name)]
        if len(roles) != 1:
            raise CannotRun(f"{corner}: no corner role in the name")
        found[roles[0]] = corner
    if set(found) != set(ROLES):
        raise CannotRun(f"{folder}: corners {sorted(found)}, not slow, typ and fast")
    return found


def signoff_slacks(folder):
    """{(side, pin): (slack, startpoint)} of sign-off's own endpoints."""
    path = folder / "sta.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1][0] != "end":
        raise CannotRun(f"{path} is cut off")
    found = {}
    for row in rows:
        if row[0] == "slack" and len(row) >= 7:
            found[(row[1], row[5])] = (float(row[4]), row[6])
    if not found:
        raise CannotRun(f"{path} has no slack rows")
    return found


def own_session(folder, ports, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"{folder.parent.name}_{folder.name}.tsv"
    log = table.with_suffix(".log")
    table.unlink(missing_ok=True)
    environment = dict(os.environ, ARCS_SESSION=str(folder / "sta.tcl"), ARCS_PORTS=" ".join(ports),
                       ARCS_OUT=str(table))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                                 str(SESSION)], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    rows = [line.split("\t") for line in table.read_text().splitlines()] if table.exists() else []
    if result.returncode or not rows or rows[-1] != ["end"]:
        raise CannotRun(f"the timing session stopped early (exit {result.returncode}); see {log}")
    paths, references, registers = {}, {}, {}
    for row in rows:
        if row[0] in ("signoff", "nominal"):
            if row[3] == "none":
                raise CannotRun(f"no {row[2]} path at port {row[1]} ({folder.name})")
            paths[(row[0], row[1], row[2])] = {"slack": float(row[3]), "start": row[4], "end": row[5],
                                               "launch": row[6], "capture": row[7]}
        elif row[0] == "reference":
            references.setdefault(row[1], {}).setdefault(row[2], {})[row[3]] = float(row[4])
        elif row[0] == "register":
            registers.setdefault((row[1], row[2]), {"pin": row[3]})[row[6]] = float(row[7])
    return paths, references, registers


def port_resistance(path, ports):
    """{port: total resistance of its net in kohm} from a SPEF."""
    names, found, unit = {}, {}, None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                name = line.split()[1]
                current = names.get(name, name.replace("\\", ""))
                current = current if current in ports else None
                resistance = 0.0
                section = ""
            elif current:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    found[current] = resistance
                    current = None
                elif line.startswith("*"):
                    section = ""
                elif section == "res" and line.strip():
                    resistance += float(line.split()[3])
            elif line[:1] == "*" and line[1:2].isdigit() and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name.replace("\\", "")
    if unit is None:
        raise CannotRun(f"{path}: no R_UNIT")
    missing = [port for port in ports if port not in found]
    if missing:
        raise CannotRun(f"{path}: no net {missing[0]}")
    return {port: resistance * unit for port, resistance in found.items()}


# ============================================================================
# Prediction
# ============================================================================

def edge_time(clock, edge):
    return clock[edge]


def next_edge(clock, edge, after):
    """The first edge of this kind later than after."""
    time = edge_time(clock, edge)
    return time + clock["period"] * (math.floor((after - time) / clock["period"]) + 1)


def predict(port, kind, check, sdc, view, corner_role, references, registers):
    """The slack that the view and the SDC give with no derate, the move of the path's register
    against the reference pin under sign-off's clock driver, and the terms."""
    clocks, uncertainty, budgets, loads = sdc
    side = "max" if check == "setup" else "min"
    budget = budgets.get((port, side))
    if not budget:
        raise CannotRun(f"the SDC gives {port} no {side} {'input' if kind == 'input' else 'output'} delay")
    clock = clocks[budget["clock"]]
    clock_pins = [name for name in clock["sources"]]
    if len(clock_pins) != 1:
        raise CannotRun(f"clock {budget['clock']} has sources {clock_pins}")
    choices = references.get(budget["clock"], {})
    if not budget["reference"]:
        raise CannotRun(f"the {side} budget of {port} has no reference pin, so it does not count "
                        f"from the mean clock arrival")
    reference = choices.get(budget["reference"], {})
    if set(reference) != {"func", "views"}:
        raise CannotRun(f"no arrival at the reference pin {budget['reference']} of {port}")
    mean = reference["views"]

    # Sign-off drives the clock port and the views do not. The driver takes
    # its own time for each edge and its slew moves each root branch of the
    # tree by its own amount, so the register of the path may move against
    # the reference pin. That shift counts into the register's latency,
    # which the arcs hold: negatively in a setup constraint, positively in
    # a hold constraint or a clock-to-output delay.
    register = registers.get((port, "max" if check == "setup" else "min"))
    if not register or set(register) != {"pin", "func", "views"}:
        raise CannotRun(f"no register clock pin on the {check} path of {port}")
    root = (register["func"] - register["views"]) - (reference["func"] - reference["views"])
    shift = -root if kind == "input" and check == "setup" else root
    margin = uncertainty.get((budget["clock"], check), 0.0)
    # The parent loads an output with its own net and the view pin's
    # capacitance, which holds the block's net up to the port. Sign-off
    # writes the SDC as read in fF, the views are in pF.
    load = loads.get(port, 0.0) * 1e-3 + float(view[port].attributes.get("capacitance", 0.0))
    arcs = view_arcs(view[port], clock_pins[0], check if kind == "input" else "delay", load)
    if not arcs:
        raise CannotRun(f"the {corner_role} view has no {check if kind == 'input' else 'clock-to-output'} arc "
                        f"from {clock_pins[0]} at {port}")

    launch = edge_time(clock, budget["edge"])

    def slack_of(edge, value):
        if kind == "input":
            arrival = launch + mean + budget["value"]
            capture = next_edge(clock, edge, launch)
            if check == "setup":
                return capture - margin - arrival - value
            return arrival - (capture - clock["period"] + margin + value)
        start = edge_time(clock, edge)
        capture = next_edge(clock, budget["edge"], start)
        if check == "setup":
            return capture + mean - budget["value"] - margin - (start + value)
        return start + value - (capture - clock["period"] + mean - budget["value"] + margin)

    plain = min(slack_of(edge, value) for edge, value in arcs)
    moved, arc = min((slack_of(edge, value + shift), value) for edge, value in arcs)
    return plain, moved - plain, {"arc": arc, "budget": budget["value"], "clock": budget["clock"], "mean": mean,
                                  "uncertainty": margin, "load": loads.get(port, 0.0) * 1e-3}


# ============================================================================
# Tolerance
# ============================================================================

def tolerance(kind, role, terms, resistance):
    """The bounds of sign-off's slack less the predicted one, and their terms.

    rounding:  the timer keeps single precision and the views five decimals
    port net:  the view lumps the block's net up to an output port into the
               pin capacitance, so the net's resistance times the load that
               the SDC puts on the port is not seen
    library:   the flow writes the slow view with the kit's standard-cell
               Liberty (0.1.4) and sign-off reads the platform's (0.1.3).
               Its capacitance ranges load late paths more and early paths
               less, so the view can only read setup slack lower.
    """
    terms = {"rounding": ROUNDING,
             "port net": resistance * terms["load"] if kind == "output" else 0.0,
             "library": LIBRARY_SHARE[role] * (abs(terms["arc"]) + terms["mean"])}
    both = terms["rounding"] + terms["port net"]
    return (-both, both + terms["library"]), terms


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a level's Liberty views to its sign-off port slack.")
    parser.add_argument("--run", required=True, help="sign-off output folder of the level")
    parser.add_argument("--views", required=True, help="folder of CELL_{slow,typ,fast}.lib")
    parser.add_argument("--cell", required=True, help="cell name of the views")
    parser.add_argument("--ports", required=True, nargs="+", help="ports to compare")
    parser.add_argument("--mode", default="func", help="sign-off mode that the views stand for")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    run, views, work = pathlib.Path(args.run), pathlib.Path(args.views), pathlib.Path(args.work)
    failures, rows = [], []
    try:
        for role, folder in corner_folders(run, args.mode).items():
            view_path = views / f"{args.cell}_{role}.lib"
            if not view_path.is_file():
                raise CannotRun(f"no view {view_path}")
            view = view_pins(view_path, args.cell)
            missing = [port for port in args.ports if port not in view]
            if missing:
                raise CannotRun(f"{view_path} has no pin {missing[0]}")
            sdc = read_sdc(folder / "effective.sdc")
            signoff = signoff_slacks(folder)
            spef = re.search(r'^set ::so::spef "(.*)"$', (folder / "sta.tcl").read_text(), re.M)
            if not spef:
                raise CannotRun(f"{folder / 'sta.tcl'} names no SPEF")
            outputs = [port for port in args.ports if view[port].attributes.get("direction") == "output"]
            resistances = port_resistance(spef.group(1), outputs) if outputs else {}
            paths, references, registers = own_session(folder, args.ports, work, args.threads)
            print(f"{role}: sign-off {folder}, view {view_path}")

            for port in args.ports:
                kind = view[port].attributes.get("direction")
                for check in CHECKS[role]:
                    side = "max" if check == "setup" else "min"
                    own = paths[("signoff", port, side)]
                    nominal = paths[("nominal", port, side)]

                    # The session must read sign-off's own figure where
                    # sign-off lists the port's path
                    listed = signoff.get((side, own["end"]))
                    if listed and listed[1] == own["start"] and abs(listed[0] - own["slack"]) > ROUNDING:
                        raise CannotRun(f"{port} {check} at {role}: the session reads {own['slack']:.4f} ns "
                                        f"where sign-off reads {listed[0]:.4f} ns")
                    if listed and listed[0] > own["slack"] + ROUNDING:
                        raise CannotRun(f"{port} {check} at {role}: sign-off's endpoint {own['end']} reads "
                                        f"{listed[0]:.4f} ns, above the session's {own['slack']:.4f} ns")
                    source = "sign-off" if listed and listed[1] == own["start"] else "session"

                    predicted, root, terms = predict(port, kind, check, sdc, view, role, references, registers)
                    clock = own["launch"] if kind == "input" else own["capture"]
                    if clock != terms["clock"]:
                        raise CannotRun(f"{port} {check} at {role}: the worst path is on clock {clock}, "
                                        f"the budget on {terms['clock']}")
                    derate = nominal["slack"] - own["slack"]
                    expected = predicted + root - derate
                    difference = own["slack"] - expected
                    allowed, parts = tolerance(kind, role, terms, resistances.get(port, 0.0))
                    ok = allowed[0] <= difference <= allowed[1]
                    rows.append((port, role, check, terms, predicted, root, derate, expected, own["slack"], source,
                                 difference, allowed, parts, ok))
                    if not ok:
                        failures.append(f"{port} {check} at {role}: sign-off {own['slack']:+.4f} ns, "
                                        f"predicted {expected:+.4f} ns, {difference:+.4f} ns apart "
                                        f"(allowed {allowed[0]:+.4f} to {allowed[1]:+.4f} ns)")
    except (CannotRun, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_view_arcs: cannot run: {error}")
        print("VIEW ARCS CHECK FAILED: cannot run")
        return 2

    # Figures in ns: the view's arc, the SDC's budget and uncertainty, the
    # mean arrival at the reference pin as the views count it, the slack
    # these give, the shift of the register against the reference pin under
    # sign-off's clock driver, the derate's share of sign-off's path, and
    # the comparison
    print()
    header = ["port", "corner", "check", "arc", "budget", "uncert", "mean", "view", "root", "derate",
              "predicted", "sign-off", "from", "diff", "allowed", ""]
    widths = [12, 6, 5, 8, 7, 6, 7, 9, 7, 7, 9, 9, 8, 8, 15, 4]
    print("  ".join(f"{word:<{width}}" for word, width in zip(header, widths)))
    for row in rows:
        port, role, check, terms, predicted, root, derate, expected, slack, source, difference, allowed, parts, ok = row
        cells = [port, role, check, f"{terms['arc']:+.4f}", f"{terms['budget']:.4f}", f"{terms['uncertainty']:.3f}",
                 f"{terms['mean']:.4f}", f"{predicted:+.4f}", f"{root:+.4f}", f"{derate:.4f}", f"{expected:+.4f}",
                 f"{slack:+.4f}", source, f"{difference:+.4f}", f"{allowed[0]:+.4f}..{allowed[1]:+.4f}",
                 "ok" if ok else "FAIL"]
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)))
    print()
    print("allowed difference (ns), by term:")
    for row in rows:
        print(f"  {row[0]} {row[2]} {row[1]}: " + ", ".join(f"{name} {value:.4f}" for name, value in row[12].items()))
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEW ARCS CHECK FAILED: {len(failures)} of {len(rows)} port checks")
        return 1
    print(f"VIEW ARCS CHECK PASSED: {len(rows)} port checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
