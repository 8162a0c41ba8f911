#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing by level, revision, corner and mode
# ============================================================================

# One sta session of scripts/flat_timing.tcl per level, standard-cell
# revision, corner and mode. The netlists, SPEF files and FLAT_DEVELOP pass
# through the environment, and so do the extractions with metal fill
# (FLAT_TOP_SPEF_FILL, FLAT_PFB_SPEF_FILL), which the sessions read for
# late delays only.

set -u
cd "$(dirname "$0")/.."

levels=${FLAT_LEVELS:-"top partition"}
revisions=${FLAT_REVISIONS:-"0.1.3 0.1.4"}
corners=${FLAT_CORNERS:-"slow fast"}
modes=${FLAT_MODES:-"func mbist shift"}
out=${FLAT_OUT:-build/flat_timing}
limit=${FLAT_TIMEOUT:-3600}
jobs=${FLAT_JOBS:-4}
label="flat timing"
if [ -n "${FLAT_TOP_SPEF_FILL:-}${FLAT_PFB_SPEF_FILL:-}" ]; then
    label="flat timing with fill"
fi

if ! command -v sta > /dev/null; then
    echo "flat_timing: no sta on the path"
    echo "FAIL flat timing not run"
    exit 1
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

session() {
    local level=$1 revision=$2 corner=$3 mode=$4
    local name=${level}_${revision}_${corner}_${mode}
    FLAT_LEVEL=$level FLAT_REVISION=$revision FLAT_CORNER=$corner FLAT_MODE=$mode \
        FLAT_REPORT=$out/$name.rpt \
        timeout "$limit" sta -no_init -exit -threads 2 scripts/flat_timing.tcl \
        > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
}

# FLAT_JOBS sessions at a time, two threads each
sessions=()
for level in $levels; do
    for revision in $revisions; do
        for corner in $corners; do
            for mode in $modes; do
                rm -f "$out/${level}_${revision}_${corner}_${mode}.status"
                while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                    wait -n
                done
                session "$level" "$revision" "$corner" "$mode" &
                sessions+=("$level $revision $corner $mode")
            done
        done
    done
done
wait

failed=0
verdicts=()
for entry in "${sessions[@]}"; do
    read -r level revision corner mode <<< "$entry"
    name=${level}_${revision}_${corner}_${mode}
    log=$out/$name.log
    status=$(cat "$out/$name.status" 2>/dev/null || echo "none")
    verdict=$(grep -E '^(PASS|FAIL) ' "$log" 2>/dev/null | tail -n 1)
    if [ "$status" != 0 ] || [[ $verdict != PASS* ]]; then
        failed=$((failed + 1))
        if [[ $verdict != FAIL* ]]; then
            verdict="FAIL $level $revision $corner $mode: sta exit $status, see $log"
        fi
    fi
    echo "== $level $revision $corner $mode"
    grep '^flat_timing: ' "$log" 2>/dev/null
    verdicts+=("$verdict")
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

worst_of() {
    awk '
    match($0, /setup -?[0-9.]+ ns/) { value = substr($0, RSTART + 6, RLENGTH - 9); if (setup == "" || value + 0 < setup + 0) setup = value }
    match($0, /hold -?[0-9.]+ ns/)  { value = substr($0, RSTART + 5, RLENGTH - 8); if (hold == "" || value + 0 < hold + 0) hold = value }
    END { if (setup == "") printf "no slack figures"; else printf "worst setup %s ns, worst hold %s ns", setup, hold }'
}

echo
printf '%s\n' "${verdicts[@]}"
echo
for level in $levels; do
    for revision in $revisions; do
        echo "$level $revision: $(printf '%s\n' "${verdicts[@]}" | grep -F " $level $revision " | worst_of)"
    done
done
worst=$(printf '%s\n' "${verdicts[@]}" | worst_of)
if [ $failed -ne 0 ]; then
    echo "FAIL $label: $failed of ${#verdicts[@]} sessions failed, $worst"
    exit 1
fi
echo "PASS $label: ${#verdicts[@]} sessions, $worst"
