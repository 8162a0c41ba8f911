#!/usr/bin/env bash
# ============================================================================
# taps_sim.sh : Icarus runs of bfn_top at TAPS 6, 7 and 8
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

SOURCE_ROOT=build/eco/src
OUT=build/taps
RUN_SECONDS=${TAPS_SIM_SECONDS:-600}
TAPS_LIST=(6 7 8)

fail() {
    echo "$1" >&2
    echo "FAIL $2"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --src) SOURCE_ROOT="$2"; shift 2 ;;
        --out) OUT="$2"; shift 2 ;;
        *)     fail "usage: $0 [--src DIR] [--out DIR]" "bad argument $1" ;;
    esac
done
SOURCE_ROOT="${SOURCE_ROOT%/}"
[ -d "$SOURCE_ROOT/rtl" ] && [ -d "$SOURCE_ROOT/tb" ] && [ -d "$SOURCE_ROOT/tests" ] \
    || fail "$SOURCE_ROOT holds no rtl, tb and tests folders" "no sources in $SOURCE_ROOT"

BENCH="$SOURCE_ROOT/tb/taps_tb.sv"
GENERATOR="$SOURCE_ROOT/tests/gen_taps.py"
CLOCK_GATE_MODEL="$SOURCE_ROOT/tb/models/sg13g2_slgcp_1.v"
MODEL=model/bfn_model.py

# ----------------------------------------------------------------------------
# Tools and kit models
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "tool $tool is not installed" "missing tool $tool"
done
python3 -c "import numpy" 2>/dev/null || fail "python3 has no NumPy" "missing NumPy"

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
for file in "${KIT_FILES[@]}" "$CLOCK_GATE_MODEL" "$BENCH" "$GENERATOR" "$MODEL"; do
    [ -f "$file" ] || fail "file $file is missing" "missing file $(basename "$file")"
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
    [ -f "$file" ] || fail "file $file is missing" "missing file $file"
done

# ----------------------------------------------------------------------------
# Case, compile and run per TAPS
# ----------------------------------------------------------------------------

echo "sources: $SOURCE_ROOT"
FAILED=()
for taps in "${TAPS_LIST[@]}"; do
    RUN="$OUT/taps$taps"
    rm -rf "$RUN"
    mkdir -p "$RUN"
    started=$SECONDS

    if ! PYTHONPATH="$PWD/model" python3 "$GENERATOR" --taps "$taps" --out "$RUN" > "$RUN/case.log" 2>&1; then
        tail -n 5 "$RUN/case.log" >&2
        echo "FAIL TAPS $taps: case generator failed, see $RUN/case.log"
        FAILED+=("$taps")
        continue
    fi

    iverilog -g2012 -s taps_tb -P "taps_tb.TAPS=$taps" -o "$RUN/sim.vvp" \
        "$BENCH" "$CLOCK_GATE_MODEL" "${KIT_FILES[@]}" "${RTL_FILES[@]}" \
        > "$RUN/compile.log" 2>&1
    if [ $? -ne 0 ] || [ ! -f "$RUN/sim.vvp" ]; then
        tail -n 20 "$RUN/compile.log" >&2
        echo "FAIL TAPS $taps: compile error, see $RUN/compile.log"
        FAILED+=("$taps")
        continue
    fi

    # Each build runs twice, after a BIST run and from unknown SRAM words.
    summary=
    failed=0
    for start in bist power_up; do
        plusargs=(+case="$RUN/taps$taps")
        [ $start = bist ] && plusargs+=(+bist)
        timeout "$RUN_SECONDS" vvp -n "$RUN/sim.vvp" "${plusargs[@]}" > "$RUN/sim_$start.log" 2>&1
        status=$?

        # A run counts only with its own verdict line and a clean exit.
        verdict=$(grep -E "^(PASS|FAIL): TAPS $taps," "$RUN/sim_$start.log" | tail -n 1)
        if [ $status -eq 124 ]; then
            note="$start: vvp ran longer than $RUN_SECONDS s"
            failed=1
        elif [ $status -ne 0 ]; then
            note="$start: vvp exited with $status"
            failed=1
        elif [ -z "$verdict" ]; then
            note="$start: no verdict in sim_$start.log"
            failed=1
        else
            note="${verdict#*: TAPS $taps, }"
            if [[ "$verdict" == FAIL* ]]; then
                grep -m 5 "^ERROR" "$RUN/sim_$start.log" | sed "s/^/$start: /"
                failed=1
            fi
        fi
        summary="${summary:+$summary; }$note"
    done

    seconds=$((SECONDS - started))
    if [ $failed -ne 0 ]; then
        echo "FAIL TAPS $taps: $summary (${seconds} s)"
        FAILED+=("$taps")
    else
        echo "PASS TAPS $taps: $summary (${seconds} s)"
    fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

if [ ${#FAILED[@]} -gt 0 ]; then
    echo "FAIL taps-sim: TAPS ${FAILED[*]} failed"
    exit 1
fi
echo "PASS taps-sim: TAPS ${TAPS_LIST[*]} give the model's beam words"
