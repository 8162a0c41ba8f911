#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) on a layout
# ============================================================================
"""Fail where a TopMetal2 line wider than 5 um runs beside another TopMetal2
shape for more than 50 um at less than 5 um. Reads an OpenROAD database or a
GDS; power straps, rings and pins count like any other shape.

    check_tm2_spacing.py build/top/.../2_4_floorplan_pdn.odb
    check_tm2_spacing.py build/top/.../6_final.gds --cell bfn_top
"""

import argparse
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as kdb

# ============================================================================
# Rule
# ============================================================================

WIDE_UM = 5.0          # a line wider than this
SPACE_UM = 5.0         # needs this much space
RUN_UM = 50.0          # over a parallel run longer than this
GDS_LAYER = (134, 0)   # TopMetal2 drawing

# DEF orientation as KLayout rotation in quarter turns and mirror about x
ORIENTS = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}

# Every TopMetal2 rectangle of the block: special and signal wires, block
# pins, and the masters' pins and obstructions placed with their instances.
ODB_DUMP = r"""
read_db @ODB@
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set out [open @OUT@ w]
puts $out [$block getDbUnitsPerMicron]
proc emit {box} {
    global out
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} { emit $box }
        }
    }
    # Signal routing ends on Metal5, so a signal path on TopMetal2 is
    # reported as such and fails the check
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                 $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
                && [$decoder getLayer] eq $layer} {
                puts $out "signal [$net getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} { emit $box }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    lassign [$inst getOrigin] x y
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        puts $out "$x $y [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
"""


# ============================================================================
# Readers
# ============================================================================

def read_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        dump = pathlib.Path(scratch) / "tm2.txt"
        script.write_text(ODB_DUMP.replace("@ODB@", str(path)).replace("@OUT@", str(dump)))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not dump.exists():
            sys.exit(f"check_tm2_spacing: openroad could not read {path}\n{run.stdout}{run.stderr}")
        lines = dump.read_text().split("\n")
    units = int(lines[0])
    region = kdb.Region()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) == 4:
            region.insert(kdb.Box(*(int(value) for value in fields)))
        elif len(fields) == 7:
            # A master's shape: orient about the origin, then move
            x, y = int(fields[0]), int(fields[1])
            rotation, mirror = ORIENTS[fields[2]]
            box = kdb.Box(*(int(value) for value in fields[3:]))
            region.insert(box.transformed(kdb.Trans(rotation, mirror, x, y)))
        elif fields and fields[0] == "signal":
            sys.exit(f"check_tm2_spacing: FAIL, signal net {fields[1]} is routed on TopMetal2")
        elif fields:
            sys.exit(f"check_tm2_spacing: FAIL, unparsed line in the layout dump: {line}")
    return region, 1.0 / units


def read_gds(path, cell_name):
    layout = kdb.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name) if cell_name else layout.top_cell()
    if cell is None:
        sys.exit(f"check_tm2_spacing: no cell {cell_name} in {path}")
    index = layout.find_layer(*GDS_LAYER)
    region = kdb.Region()
    if index is not None:
        # Copied, so the region outlives the layout
        region.insert(cell.begin_shapes_rec(index))
    return region, layout.dbu


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", help=".odb or .gds")
    parser.add_argument("--cell", help="top cell of a GDS (default: its only top cell)")
    parser.add_argument("--limit", type=int, default=20, help="violations to print")
    args = parser.parse_args()

    path = pathlib.Path(args.layout)
    if not path.exists():
        sys.exit(f"check_tm2_spacing: {path} does not exist")
    if path.suffix == ".odb":
        region, dbu = read_odb(path)
    elif path.suffix in (".gds", ".gds2", ".gdsii"):
        region, dbu = read_gds(path, args.cell)
    else:
        sys.exit(f"check_tm2_spacing: {path} is neither .odb nor .gds")

    region.merge()
    if region.is_empty():
        sys.exit(f"check_tm2_spacing: {path} has no TopMetal2, so nothing can be checked")

    # Opening by half the width keeps only what is wider than 5 um. The wide
    # lines are also part of the first region, so shielding is off, or each
    # line would hide its neighbour behind its own copy.
    half = int(round(WIDE_UM / 2.0 / dbu))
    wide = region.sized(-half).sized(half)
    pairs = region.separation_check(wide, int(round(SPACE_UM / dbu)), False,
                                    kdb.Metrics.Euclidian, None,
                                    int(round(RUN_UM / dbu)) + 1, None, False)

    # A pair of two wide lines comes back once from each side
    violations = {}
    for pair in pairs.each():
        box = pair.bbox()
        violations[(box.left, box.bottom, box.right, box.top)] = pair.distance()

    print(f"check_tm2_spacing: {path.name}: {region.count()} TopMetal2 polygons, "
          f"{wide.count()} wider than {WIDE_UM:g} um")
    for index, ((left, bottom, right, top), distance) in enumerate(sorted(violations.items())):
        if index == args.limit:
            print(f"  ... {len(violations) - args.limit} more")
            break
        print(f"  TM2.bR {distance * dbu:6.3f} um apart over "
              f"({left * dbu:.3f}, {bottom * dbu:.3f}) - ({right * dbu:.3f}, {top * dbu:.3f})")
    if violations:
        print(f"check_tm2_spacing: FAIL, {len(violations)} TM2.bR violations")
        return 1
    print("check_tm2_spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
