#!/usr/bin/env bash
# ============================================================================
# crossing_sim.sh : TAP crossings swept against both resets
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

SOURCE_ROOT=build/eco/src
OUT=build/crossing
SIMULATOR=verilator
PLUSARGS=()
RUN_SECONDS=${CROSSING_SECONDS:-2400}

fail() {
    echo "$1" >&2
    echo "FAIL $2"
    exit 1
}

# --plusarg passes a setting to the bench, for example +sweep_step=0.9,
# +core_long=20 or +period=1 (the second TCK period alone). Icarus takes about 40 times longer than Verilator for the
# same sweep, so it is meant for a coarse step.
while [ $# -gt 0 ]; do
    case "$1" in
        --src)     SOURCE_ROOT="$2"; shift 2 ;;
        --out)     OUT="$2"; shift 2 ;;
        --sim)     SIMULATOR="$2"; shift 2 ;;
        --plusarg) PLUSARGS+=("$2"); shift 2 ;;
        *)         fail "usage: $0 [--src DIR] [--out DIR] [--sim verilator|icarus] [--plusarg +NAME=VALUE]..." \
                        "bad argument $1" ;;
    esac
done
[ -d "$SOURCE_ROOT/rtl" ] && [ -d "$SOURCE_ROOT/tb" ] \
    || fail "$SOURCE_ROOT holds no rtl and tb folders" "no sources in $SOURCE_ROOT"
SOURCE_ROOT="${SOURCE_ROOT%/}"
BENCH="$SOURCE_ROOT/tb/crossing_tb.sv"
CLOCK_GATE_MODEL="$SOURCE_ROOT/tb/models/sg13g2_slgcp_1.v"

# ----------------------------------------------------------------------------
# Tools and kit models
# ----------------------------------------------------------------------------

case "$SIMULATOR" in
    verilator) TOOLS=(verilator) ;;
    icarus)    TOOLS=(iverilog vvp) ;;
    *)         fail "simulator $SIMULATOR is neither verilator nor icarus" "bad simulator $SIMULATOR" ;;
esac
for tool in "${TOOLS[@]}" python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "tool $tool is not installed" "missing tool $tool"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set" "no kit"
SRAM_MODELS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
KIT_FILES=(
    "$SRAM_MODELS/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${KIT_FILES[@]}" "$CLOCK_GATE_MODEL" "$BENCH"; do
    [ -f "$file" ] || fail "model $file is missing" "missing file $(basename "$file")"
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# The design lists the patched copy, whose file names are taken here
# relative to the source root
mapfile -t LISTED < <(python3 -c '
import json
for name in json.load(open("designs/bfn_top.json"))["files"]:
    print(name.removeprefix("build/eco/src/"))
') || fail "designs/bfn_top.json has no file list" "no file list"
[ ${#LISTED[@]} -gt 0 ] || fail "designs/bfn_top.json lists no files" "no file list"
RTL_FILES=("${LISTED[@]/#/$SOURCE_ROOT/}")
for file in "${RTL_FILES[@]}"; do
    [ -f "$file" ] || fail "RTL file $file is missing" "missing file $file"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

mkdir -p "$OUT"
rm -rf "$OUT/obj" "$OUT/sim.vvp" "$OUT/sim.log"

if [ "$SIMULATOR" = verilator ]; then
    verilator --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-SPECIFYIGN \
        -Wno-ZERODLY -CFLAGS -O1 --top-module crossing_tb -Mdir "$OUT/obj" \
        "$BENCH" "$CLOCK_GATE_MODEL" "${KIT_FILES[@]}" "${RTL_FILES[@]}" \
        > "$OUT/compile.log" 2>&1
    status=$?
    BUILT="$OUT/obj/Vcrossing_tb"
    RUN=("$BUILT" +verilator+rand+reset+2 +verilator+seed+1)
else
    iverilog -g2012 -s crossing_tb -o "$OUT/sim.vvp" \
        "$BENCH" "$CLOCK_GATE_MODEL" "${KIT_FILES[@]}" "${RTL_FILES[@]}" \
        > "$OUT/compile.log" 2>&1
    status=$?
    BUILT="$OUT/sim.vvp"
    RUN=(vvp -n "$BUILT")
fi
if [ $status -ne 0 ] || [ ! -f "$BUILT" ]; then
    tail -n 20 "$OUT/compile.log" >&2
    fail "compile failed, see $OUT/compile.log" "compile error"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

echo "sources: $SOURCE_ROOT, simulator: $SIMULATOR"
timeout "$RUN_SECONDS" "${RUN[@]}" "${PLUSARGS[@]}" > "$OUT/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the run took longer than $RUN_SECONDS s" "time-out after $RUN_SECONDS s"
[ $status -ne 0 ] && fail "the simulator exited with $status, see $OUT/sim.log" "simulator exit $status"

# ----------------------------------------------------------------------------
# Counts and verdict
# ----------------------------------------------------------------------------

python3 - "$OUT/sim.log" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
counts = []
phases = []
for line in lines:
    words = line.split(" ", 8)
    if words[0] == "COUNT" and len(words) == 9:
        counts.append(words[1:8] + words[8].split(" ", 1))
    words = line.split(" ", 6)
    if words[0] == "PHASE" and len(words) == 7:
        phases.append(words[1:7])

# Bench messages, then the simulators' own: Verilator's %Error and the
# ERROR: of Icarus, which the design's assertions also give
violations = [line for line in lines if line.startswith("ERROR ")]
design_errors = [line for line in lines if re.match(r"(\[\d+\] )?%Error|ERROR:", line)]
verdicts = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
sweeps = [line for line in lines if line.startswith("swept ")]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

for line in sweeps:
    print(line)
print("")
print("Active: qualifier high in any synchronizer stage when the reset fell. Seen: its output stage")
print("high. Loaded: active with data that a reset clears (not 0).")
print("")
print(f"{'assertion':<32} {'TCK ns':>6} {'reset':<7} {'cycles':>6} {'points':>7} {'active':>7} {'seen':>7} "
      f"{'loaded':>7} {'violations':>10}")
for period, cycles, points, active, seen, loaded, failed, reset, name in counts:
    print(f"{name:<32} {period:>6} {reset:<7} {cycles:>6} {points:>7} {active:>7} {seen:>7} {loaded:>7} "
          f"{failed:>10}")
print("")
print(f"{'phase at the reset fall':<24} {'TCK ns':>6} {'reset':<7} {'cycles':>6} {'points':>7} {'failed':>7}")
for period, cycles, points, failed, reset, name in phases:
    print(f"{name:<24} {period:>6} {reset:<7} {cycles:>6} {points:>7} {failed:>7}")

if violations:
    print("")
    print("first violations, two for each assertion, period, reset and length:")
    for line in violations[:24]:
        print(f"  {line}")
for line in lines:
    if line.startswith(("OUTSIDE", "UNSETTLED")):
        print(line.lower().replace("outside", "violations outside the sweep:")
                  .replace("unsettled", "points whose handshake was not idle again:"))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

print("")
if design_errors:
    print(f"{len(design_errors)} simulator or design assertion messages, first: {design_errors[0]}")
if not verdicts:
    print("FAIL no verdict from the testbench")
    sys.exit(1)
if not counts or not phases:
    print("FAIL the testbench gave no counts")
    sys.exit(1)
verdict = verdicts[-1]
if verdict.startswith("FAIL:"):
    print("FAIL " + verdict[5:].strip())
    sys.exit(1)
if design_errors:
    print(f"FAIL {len(design_errors)} simulator or design assertion messages")
    sys.exit(1)
print("PASS " + verdict[5:].strip())
EOF
