#!/usr/bin/env bash
# ============================================================================
# run_excerpts.sh : short excerpts of a make signoff run for runs/
# ============================================================================

# Usage: scripts/run_excerpts.sh RUN CLONE LOG > runs/RUN_excerpts.txt
#   RUN    name of the run record, such as make_signoff_10
#   CLONE  the clone in which make signoff ran
#   LOG    the standard output of make signoff
# It copies the step lines of LOG and, for each level, the verdict lines of
# its sign-off log in CLONE/build/checks, with the clone's and the build
# folder's paths written as <clone> and <build>. It fails if a log is
# missing or a sign-off log has no verdict line.

set -eu
run=$1
clone=$(cd "$2" && pwd -P)
log=$3
build=$(cd "$clone/build" && pwd -P)

test -s "$log" || { echo "run_excerpts: no log $log" >&2; exit 1; }
paths() { sed -e "s|$build|<build>|g" -e "s|$clone/build|<build>|g" -e "s|$clone|<clone>|g"; }

echo "$run excerpts (copied from the run's logs by scripts/run_excerpts.sh; <clone> is the clone's folder, <build> its build folder)"
echo
echo "## steps of make signoff, commit $(git -C "$clone" rev-parse --short HEAD)"
grep -E '^[0-9]{2}:[0-9]{2} [a-z0-9-]+ exit [0-9]+ after' "$log" | paths
grep -E '^rc [0-9]+$' "$log" | sed 's/^rc /make signoff exit status /'

for pair in pfb:bfn_pfb top:bfn_top pfb-fill:bfn_pfb_fill top-fill:bfn_top_fill; do
    step=signoff-${pair%%:*}
    level=${pair#*:}
    file=$clone/build/checks/$step.log
    test -s "$file" || { echo "run_excerpts: no sign-off log $file" >&2; exit 1; }
    echo
    echo "## $level: sign-off verdicts"
    grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) +[a-z_]+ |^ +(fail|error) |^SIGNOFF ' "$file" | cut -c1-400 | paths \
        || { echo "run_excerpts: no verdict in $file" >&2; exit 1; }
    grep -q '^SIGNOFF ' "$file" || { echo "run_excerpts: no SIGNOFF line in $file" >&2; exit 1; }
done
