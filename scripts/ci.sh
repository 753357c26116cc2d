#!/bin/bash
# Every step runs, so one failure does not hide the next; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

step model make model
step signoff-sources make check-sources
step b1-bench-swap make b1-bench-swap
step b1-design make b1-design
step b2-sources make b2-check-sources
step b3-sources make b3-check-sources
step synthesis make synth
step placement make layout-place
step placed-def make layout-def
step floorplan-check make layout-check
step scan-check make scan-check
step equivalence make equiv-placed
step signoff-early make early

# the four-lane derivative, from its own copy of the sources
step enc4-sources make enc4-check-sources
step enc4-module-names make enc4-module-names
step enc4-synthesis make enc4-synth
step enc4-placement make enc4-place
step enc4-floorplan-check make enc4-floorplan-check
step enc4-scan-check make enc4-scan-check
step enc4-equivalence make enc4-equiv-placed
step enc4-signoff-early make enc4-early

# the derivative's copy with the reset-order fix, whose function C0 keeps
step enc4-a2-sources make enc4-a2-check-sources

# revision C0, the power-recovery mask set: A0's sources with the reset-order fix and the power patch, and C1,
# which adds the tail fill after them
step c0-sources make c0-check-sources
step c1-sources make c1-check-sources

# revision D0, the speed grade at 140 MHz: C0's sources with the core clock at 7.142 ns in the copy and on every bench
# run, its generated constraints, and D1, which adds the tail fill
step d0-constraints make d0-constraints-check
step d0-sources make d0-check-sources
step d1-sources make d1-check-sources

# revision E0 on single-port memories: C0's sources with the memory patch, the modules that the patch leaves against C0's,
# E0's DTU and tone ports against C0's in every cycle of the workload, and E1, which adds the tail fill
step e0-sources make e0-check-sources
step e0-same-modules make e0-same-modules
step e0-compare-workload make e0-compare-workload
step e1-sources make e1-check-sources

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
