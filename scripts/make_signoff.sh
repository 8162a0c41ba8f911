#!/usr/bin/env bash
# ============================================================================
# make_signoff.sh : every level to GDS, sign-off and own checks
# ============================================================================

# Called by make signoff. Every step runs, its exit status goes to
# build/checks/signoff.status, and the script fails at the end if any step
# failed. Independent levels are built and signed off side by side.

set -u
cd "$(dirname "$0")/.."

checks=build/checks
status=$checks/signoff.status

# SIGNOFF_RECORD names the levels whose sign-off writes runs/signoff.csv
# (--record): bfn_pfb, bfn_top, bfn_pfb_fill, bfn_top_fill, or 1 for all
# four. A level not named is checked against the figures already recorded.
recording() {
    case " ${SIGNOFF_RECORD:-} " in
        *" 1 "* | *" $1 "*) echo --record ;;
    esac
}
mkdir -p "$checks"
rm -f "$status" "$checks/signoff-pfb-fill.done"
git rev-parse --short=12 HEAD > "$checks/signoff.commit"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    sed -i 's/$/+modified/' "$checks/signoff.commit"
fi

step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$checks/$name.log" 2>&1
    local result=$?
    echo "$name $result" >> "$status"
    echo "$(date -u '+%H:%M') $name exit $result after $(( (SECONDS - start) / 60 )) min: $(tail -n 1 "$checks/$name.log")"
    return $result
}

# The own checks run on the fill levels, which ship: the filled partition
# and the filled top with the patched RTL and bench
step eco-src make --no-print-directory eco-src unmended-src

# ----------------------------------------------------------------------------
# Partition and its fill level
# ----------------------------------------------------------------------------

step build-pfb make --no-print-directory build-pfb

# The 1.0.1 partition is signed off as the start of the fill level. The
# fill level's views feed the filled top.
partition_side() {
    step signoff-pfb signoff run signoff/bfn_pfb.toml -j 3 $(recording bfn_pfb) --out build/signoff/bfn_pfb
}
partition_fill() {
    step build-pfb-fill make --no-print-directory SIGNOFF_CORES=4 build-pfb-fill || return
    step signoff-pfb-fill signoff run signoff/bfn_pfb_fill.toml -j 3 $(recording bfn_pfb_fill) \
        --out build/signoff/bfn_pfb_fill
    touch "$checks/signoff-pfb-fill.done"
    step fill-timing-pfb make --no-print-directory fill-timing-pfb
    step em-pfb make --no-print-directory em-pfb
    step antenna-pfb make --no-print-directory antenna-pfb
}
partition_checks() {
    for check in check-floorplan-pfb four-state sram-faults taps-sim crossing-sim; do
        step "$check" make --no-print-directory "$check"
    done
}
partition_side & side=$!
partition_fill & fill=$!
partition_checks & early=$!

# ----------------------------------------------------------------------------
# Top and its fill level
# ----------------------------------------------------------------------------

step build-top make --no-print-directory build-top

# The top's LVS takes the partition's GDS as clean only once that
# partition's own sign-off has passed. The top's sign-off then runs while
# its fill level is built.
(while kill -0 $side 2> /dev/null; do sleep 60; done
 step signoff-top signoff run signoff/bfn_top.toml -j 2 $(recording bfn_top) --out build/signoff/bfn_top) & top=$!

# The filled top needs the filled partition's views, which build-pfb-fill
# writes before that level's sign-off
while [ ! -f build/pfb/views_fill/READY ] && kill -0 $fill 2> /dev/null; do
    sleep 60
done
step build-top-fill make --no-print-directory build-top-fill-layout

# The views, the clock slew and the netlist simulations of the filled top
# run beside the sign-offs
step views-top-fill make --no-print-directory NUM_CORES=4 views-top-fill clock-slew-top-fill & views=$!
(for check in scan-sim netlist-sim; do step "$check" make --no-print-directory "$check"; done) & simulation=$!

# The filled top's sign-off checks inside the partitions, whose own
# sign-off is open: its drc runs tiles of 8 to 19 GB beside the tool's
# 12 GB (run top_fill_2). Beside another top's sign-off the kernel killed
# one of them for memory (make_signoff_9), so it starts once the top's has
# ended. Its lvs reads the filled partition's sign-off.
wait $top
while [ ! -f "$checks/signoff-pfb-fill.done" ] && kill -0 $fill 2> /dev/null; do
    sleep 60
done
step signoff-top-fill signoff run signoff/bfn_top_fill.toml -j 4 $(recording bfn_top_fill) \
    --out build/signoff/bfn_top_fill
for check in column-path tm2-top channels-top; do
    step "$check" make --no-print-directory "$check"
done

# ----------------------------------------------------------------------------
# Checks on both fill levels' sign-off runs
# ----------------------------------------------------------------------------

# The two KLayout decks on the top's GDS take 6 and 14 GB, so they start
# once the filled top's sign-off has ended. Flat timing reads the fill
# timing check's extractions of both levels.
step antenna-top make --no-print-directory antenna-top & antenna=$!
step density-top make --no-print-directory density-top & density=$!
wait $early $fill $views
(for check in fill-timing-top flat-timing; do step "$check" make --no-print-directory "$check"; done) & timing=$!
for check in em-top grid-report view-arcs clock-arrival; do
    step "$check" make --no-print-directory "$check"
done
wait $timing $antenna $density $simulation

echo
cat "$status"
! grep -qv ' 0$' "$status"
