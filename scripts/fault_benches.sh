#!/usr/bin/env bash
# ==============================================================================
# fault_benches.sh
# Testbench verdict on each fault patch
# ==============================================================================
#
# Usage: scripts/fault_benches.sh REVISION OUT PATCH...
#
# REVISION is a commit whose RTL, testbench and cases are played, or "tree"
# for the files of the work tree. Each patch is applied to a fresh copy and
# the sign-off command's bench check is run on it. One line is printed per
# patch with the verdict and the first mismatch that the bench reported. The
# script fails if a copy cannot be made, a patch does not apply, or a bench
# log is missing.

set -euo pipefail

revision=$1
out=$2
shift 2
root=$(git rev-parse --show-toplevel)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Clean copy of the project
copy() {
    rm -rf "$1"
    mkdir -p "$1"
    if [ "$revision" = tree ]; then
        (cd "$root" && git ls-files -z --cached --others --exclude-standard | grep -zv '^build' \
            | xargs -0 -I{} cp --parents {} "$1/")
    else
        (cd "$root" && git archive "$revision") | tar -x -C "$1"
    fi
}

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    work="$out/$name"
    copy "$work/project"
    patch -s -p1 -d "$work/project" < "$root/$patch"

    status=0
    (cd "$work/project" && signoff run signoff/tgen.toml --only design,bench --out "$work/signoff") \
        > "$work/signoff.log" 2>&1 || status=$?
    logs=$(ls "$work"/signoff/bench/run.*.log 2>/dev/null || true)
    if [ -z "$logs" ]; then
        echo "fault_benches: no bench log for $name (signoff exit $status)" >&2
        exit 1
    fi

    verdict=$(grep -E '^(PASS|FAIL) +bench' "$work/signoff.log" | awk '{print $1}')
    if [ -z "$verdict" ]; then
        echo "fault_benches: no bench verdict for $name" >&2
        exit 1
    fi
    failing=$(grep -l 'BENCH FAIL' $logs || true)
    printf '%-22s bench %s, %d of %d runs failed\n' "$name" "$verdict" \
        $(echo $failing | wc -w) $(echo $logs | wc -w)
    for log in $failing; do
        run=$(basename "$log" .log)
        printf '    %-18s %s\n' "${run#run.test=}" "$(grep -m1 'tgen_tb: cycle' "$log" || echo 'no mismatch line')"
    done
done
