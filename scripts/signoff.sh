#!/bin/bash
# The sign-off command and the project's own checks all run; only SIGNOFF PASS with every own check passed is a pass.
set -uo pipefail
cd "$(dirname "$0")/.."

failures=()

make signoff-run 2>&1 | tee build/signoff/full.log
if ! grep -q '^SIGNOFF PASS' build/signoff/full.log; then
    failures+=("$(grep -E '^SIGNOFF ' build/signoff/full.log || echo 'sign-off gave no verdict')")
fi

for target in floorplan-check-final scan-check-final layout-fill-path; do
    make "$target" || failures+=("$target")
done
eco=build/flow/results/ihp-sg13g2/dtu_enc/eco
make scan-sim DFT_STAGE=final DFT_RESULTS=$eco || failures+=("scan-sim")
make four-state DFT_STAGE=final DFT_RESULTS=$eco || failures+=("four-state")
make clock-report DFT_CLOCK_STAGE=final DFT_RESULTS=$eco || failures+=("clock-report")

for failure in "${failures[@]}"; do
    echo "not signed off: $failure"
done
[ "${#failures[@]}" -eq 0 ]
