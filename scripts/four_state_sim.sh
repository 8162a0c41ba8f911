#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : Icarus run for unknown values after reset
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/fs/run
SOURCE_ROOT=
SWAPS=()
RUN_SECONDS=${FOUR_STATE_SECONDS:-240}

fail() {
    echo "$1" >&2
    echo "FAIL $2"
    exit 1
}

# --src takes rtl/ and tb/ from a copy of the two folders, such as the
# patched sources of an ECO. --swap compiles COPY in place of one file of
# the design's file list.
while [ $# -gt 0 ]; do
    case "$1" in
        --out)  OUT="$2"; shift 2 ;;
        --src)  SOURCE_ROOT="$2"; shift 2 ;;
        --swap) SWAPS+=("$2"); shift 2 ;;
        *)      fail "usage: $0 [--out DIR] [--src DIR] [--swap RTL_FILE=COPY]..." "bad argument $1" ;;
    esac
done
if [ -n "$SOURCE_ROOT" ]; then
    [ -d "$SOURCE_ROOT/rtl" ] && [ -d "$SOURCE_ROOT/tb" ] \
        || fail "$SOURCE_ROOT holds no rtl and tb folders" "no sources in $SOURCE_ROOT"
    SOURCE_ROOT="${SOURCE_ROOT%/}/"
fi
BENCH="${SOURCE_ROOT}tb/four_state_tb.sv"
CLOCK_GATE_MODEL="${SOURCE_ROOT}tb/models/sg13g2_slgcp_1.v"

# ----------------------------------------------------------------------------
# Tools and kit models
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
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
RTL_FILES=("${LISTED[@]/#/$SOURCE_ROOT}")

for swap in "${SWAPS[@]}"; do
    original="${swap%%=*}"
    copy="${swap#*=}"
    [ -f "$copy" ] || fail "swap copy $copy is missing" "missing file $copy"
    found=0
    for index in "${!RTL_FILES[@]}"; do
        if [ "${LISTED[$index]}" = "$original" ]; then
            RTL_FILES[$index]="$copy"
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not in the file list" "bad swap $original"
    echo "swap: $original replaced by $copy"
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

mkdir -p "$OUT"
rm -f "$OUT/sim.vvp" "$OUT/sim.log" "$OUT/snapshot.vcd"

# The SRAM models are taken with their specify blocks. Icarus skips the
# timing checks and makes their delayed nets plain copies of the inputs.
iverilog -g2012 -s four_state_tb -o "$OUT/sim.vvp" \
    "$BENCH" "$CLOCK_GATE_MODEL" "${KIT_FILES[@]}" "${RTL_FILES[@]}" \
    > "$OUT/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$OUT/sim.vvp" ]; then
    tail -n 20 "$OUT/compile.log" >&2
    fail "compile failed, see $OUT/compile.log" "compile error"
fi

timeout "$RUN_SECONDS" vvp -n "$OUT/sim.vvp" +snapshot="$OUT/snapshot.vcd" > "$OUT/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp ran longer than $RUN_SECONDS s" "time-out after $RUN_SECONDS s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $OUT/sim.log" "simulator exit $status"

# ----------------------------------------------------------------------------
# Verdict and register report
# ----------------------------------------------------------------------------

python3 - "$OUT/sim.log" "$OUT/snapshot.vcd" <<'EOF'
import re
import sys

log_path, vcd_path = sys.argv[1:3]

# Leaf names of registers that steer the design rather than carry data
CONTROL = re.compile(
    r"valid|state|busy|done|fail|run|lock|ready|alive|pending|page|men|wen|ren|"
    r"bist_en|enable|active|first|step|turn|phase|count|bin|gray|sync|primed|"
    r"settled|stop|clear|req|ack|answered|aborted|error|drop|discard|open|send|"
    r"taken|kind|tag|select|element|second_op|drain|inject|cycle|slot|frame|"
    r"ir_q|ctrl|access|handshake|filled|seen|addr|tdo|v1|v2|gate")

# ----------------------------------------------------------------------------
# Testbench verdict
# ----------------------------------------------------------------------------

lines = open(log_path).read().splitlines()
verdicts = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
errors = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
start = next((i for i, line in enumerate(lines) if line.startswith("checked ")), len(lines))
for line in lines[start:]:
    if line.startswith(("PASS:", "FAIL:")):
        break
    print(line)
for line in lines:
    if line.startswith(("IDCODE", "CFG_STATUS", "MBIST_STATUS", "note:", "unknown:")):
        print(line)

# ----------------------------------------------------------------------------
# Snapshot of every register
# ----------------------------------------------------------------------------

names = {}
scope = []
sections = {}
try:
    with open(vcd_path) as vcd:
        section = None
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and words[1] == "reg":
                names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
            elif words[0] in ("$dumpvars", "$dumpon"):
                section = sections.setdefault(words[0], {})
            elif words[0] == "$end":
                section = None
            elif section is not None:
                if words[0][0] in "bB":
                    section[words[1]] = words[0][1:]
                elif words[0][0] in "01xzXZ":
                    section[words[0][1:]] = words[0][0]
except OSError as error:
    print(f"register snapshot unreadable: {error}")

def unknown_registers(section):
    result = []
    for code, value in sections.get(section, {}).items():
        if code in names and re.search("[xXzZ]", value):
            result.extend(names[code])
    return sorted(result)

snapshot_ok = "$dumpvars" in sections and "$dumpon" in sections and names
if snapshot_ok:
    total = sum(len(group) for group in names.values())
    after_reset = unknown_registers("$dumpvars")
    at_end = set(unknown_registers("$dumpon"))
    control = [name for name in after_reset if CONTROL.search(name.split(".")[-1])]
    print("")
    print(f"registers unknown at the end of the idle phase: {len(after_reset)} of {total}, "
          f"{len(control)} with control names (information)")
    for name in control:
        print(f"  {name:70s} {'still unknown at the end' if name in at_end else 'known by the end'}")
    print(f"registers unknown at the end of the run: {len(at_end)} of {total}")
    if len(at_end) <= 20:
        for name in sorted(at_end):
            print(f"  {name}")
else:
    print("register snapshot incomplete, no register report")

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

print("")
if errors:
    print(f"{len(errors)} design assertion messages, first: {errors[0]}")
if not verdicts:
    print("FAIL no verdict from the testbench")
    sys.exit(1)
verdict = verdicts[-1]
if verdict.startswith("FAIL:"):
    print("FAIL " + verdict[5:].strip())
    sys.exit(1)
if errors:
    print(f"FAIL {len(errors)} design assertion messages")
    sys.exit(1)
if not snapshot_ok:
    print("FAIL register snapshot missing")
    sys.exit(1)
print("PASS " + verdict[5:].strip())
EOF
