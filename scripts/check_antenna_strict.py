#!/usr/bin/env python3
# ============================================================================
# check_antenna_strict.py : antenna ratios without driver credit
# ============================================================================

"""The kit's antenna deck gives a gate's net full protection as soon as a
diffusion joins it on any layer, so a net whose driver is reached only
through a higher metal passes while its lower metal floats during
processing. This check runs a copy of the deck, made at run time, in which
only a real diode (over 0.16 um2) protects a net, and lists every gate
over the deck's ratio."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Deck edits: pattern, replacement, expected count
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0), 1),
]


def fail(message):
    print(f"check_antenna_strict: FAIL, {message}")
    sys.exit(1)


def strict_deck(deck_dir, out_dir):
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"no antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            fail(f"the kit's antenna deck changed: '{pattern}' matched {count} times, not {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"script_dir is set {count} times in the kit's antenna deck")
    deck = out_dir / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(report):
    """Gates over the limit, one row per net: cell, rule, ratio, location."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    nets = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.find("values").findall("value")]
        shape = re.search(r"\(([-0-9.]+),([-0-9.]+);", values[0]) if values else None
        sums = [float(match.group(1)) for text in values
                for match in [re.search(r"\[#sum_m1_\w+\] float: ([-0-9.e]+)", text)] if match]
        ratios = [float(match.group(1)) for text in values
                  for match in [re.search(r"\[#\w+_ratio\] float: ([-0-9.e]+)", text)] if match]
        if not shape or not ratios:
            fail(f"unparsed item of rule {rule} in {report}")
        ratio = max(sums + ratios)
        key = (cell, round(ratio, 3))
        location = (float(shape.group(1)), float(shape.group(2)))
        if key not in nets:
            nets[key] = {"cell": cell, "ratio": ratio, "rules": set(), "at": location}
        nets[key]["rules"].add(rule)
    return sorted(nets.values(), key=lambda net: -net["ratio"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    deck_dir = Path(kit) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    # klayout takes relative report paths from the layout's folder
    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS at {gds}")

    deck = strict_deck(deck_dir, out_dir)
    report = out_dir / f"{args.top}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    try:
        with open(out_dir / "klayout.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish in {args.timeout} s")
    except OSError as error:
        fail(f"cannot run klayout: {error}")
    if result.returncode != 0 or not report.is_file():
        fail(f"klayout stopped with status {result.returncode}, see {out_dir / 'klayout.log'}")

    nets = read_report(report)
    print(f"{'cell':<12} {'ratio':>8}  {'gate at (um, cell coordinates)':<32} rules")
    for net in nets:
        x, y = net["at"]
        print(f"{net['cell']:<12} {net['ratio']:8.1f}  ({x:.2f}, {y:.2f}){'':<14} {', '.join(sorted(net['rules']))}")
    if nets:
        print(f"check_antenna_strict: FAIL, {len(nets)} nets over the ratio of 200, worst {nets[0]['ratio']:.1f} "
              f"in {nets[0]['cell']}")
        sys.exit(1)
    print("check_antenna_strict: PASS, no gate over the ratio of 200 without a diode")


if __name__ == "__main__":
    main()
