#!/bin/bash
# Every sign-off run (with the release bars) and own check runs, so one failure does not hide the next. Only SIGNOFF PASS of
# every configuration with every own check passed is a pass. Four streams run side by side, each building its layouts
# and then signing them off: the base and its revisions B2 and B3, the four-lane derivative's mask set C0 with its
# tail-fill stage and then A0, the speed grade D0 with its tail-fill stage, and the mask set E0 on single-port memories
# with its tail-fill stage. The checks that read two streams' results run once every stream has ended.
# With --record the layouts already in build/ are signed off and their figures written to runs/signoff.csv, after
# the mask records have been renewed from the same layouts.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=--release
build_step() { make "$@"; }
if [ "${1:-}" = --record ]; then
    mode=--record
    build_step() { echo "record run: $* not run, the layouts in build/ are signed off"; }
fi

release=build/release
mkdir -p $release build/signoff
failures=()

# Each sign-off run needs up to about 11 GB, so at most two run at once, each holding one of two slot locks; the
# streams' builds and own checks go on beside them.
signoff_config() {
    local config=$1 out=$2 slot
    shift 2
    while true; do
        for slot in 1 2; do
            exec {lock}>"$release/signoff_slot_$slot.lock"
            if flock -n "$lock"; then
                signoff run "$config" $mode "$@" --out "$out" 2>&1 | tee "$out.log"
                exec {lock}>&-
                break 2
            fi
            exec {lock}>&-
        done
        sleep 20
    done
    if ! grep -q '^SIGNOFF PASS' "$out.log"; then
        failures+=("$config: $(grep -E '^SIGNOFF ' "$out.log" || echo 'no verdict')")
    fi
}

stream_base() {
    build_step release-build-base || failures+=("release-build-base")

    # base
    signoff_config signoff/dtu_enc.toml build/signoff/full
    for target in floorplan-check-final scan-check-final layout-fill-path; do
        make "$target" || failures+=("$target")
    done
    eco=build/flow/results/ihp-sg13g2/dtu_enc/eco
    make scan-sim DFT_STAGE=final DFT_RESULTS=$eco || failures+=("scan-sim")
    make four-state DFT_STAGE=final DFT_RESULTS=$eco || failures+=("four-state")
    make clock-report DFT_CLOCK_STAGE=final DFT_RESULTS=$eco || failures+=("clock-report")

    # own checks of release 1.0's findings on the base
    make scan-enable-timing CHECKS_RESULTS=build/flow/results/ihp-sg13g2/dtu_enc/eco || failures+=("scan-enable-timing eco")
    make reset-tree-report || failures+=("reset-tree-report")
    make clock-slack CHECKS_SIGNOFF=build/signoff/full || failures+=("clock-slack")
    make cell-growth || failures+=("cell-growth")

    # The router's crosstalk warnings on the reset trees of a final layout, with the extracted couplings. The
    # reset-order stages must leave none of those nets; their starts are listed for the record.
    crosstalk_report() {
        local name=$1 results=$2 list=$3 bar=$4
        shift 4
        if ! make crosstalk-report CROSSTALK_DIR="$results/" CROSSTALK_OUT="$list" "$@"; then
            failures+=("crosstalk-report $name")
        elif [ "$bar" = none ] && [ -s "$list" ]; then
            failures+=("crosstalk-report $name: $(wc -l < "$list") nets flagged")
        fi
    }
    crosstalk_report base build/flow/results/ihp-sg13g2/dtu_enc/eco build/flow/crosstalk/eco.txt listed

    # revision B2: the reset-order fix on B1 stage 1, its front-end layers against B1 stage 1's, the stage's
    # netlist against the B2 sources and, to show that the fix is in it, against B1 stage 1's sources
    b2=build/flow/results/ihp-sg13g2/dtu_enc/b2
    signoff_config signoff/dtu_enc_b2.toml build/signoff/b2
    make b2-xor || failures+=("b2-xor")
    make b2-masks-compare || failures+=("b2-masks-compare")
    make b2-equiv || failures+=("b2-equiv")
    make b2-equiv-unpatched || failures+=("b2-equiv-unpatched")
    make b2-checks || failures+=("b2-checks")
    crosstalk_report b2 $b2 build/flow/crosstalk/b2.txt none
    make b2-views || failures+=("b2-views")

    # revision B3, held until the tail fill is approved: the tail fill on B2, its front-end layers against
    # B2's and the base's, the stage's netlist against the B3 sources and, to show that the fill is in it,
    # against B2's sources. Its own checks read the fill paths from this sign-off's timing.
    b3=build/flow/results/ihp-sg13g2/dtu_enc/b3
    signoff_config signoff/dtu_enc_b3.toml build/signoff/b3
    make b3-xor || failures+=("b3-xor")
    make b3-masks-compare || failures+=("b3-masks-compare")
    make b3-equiv || failures+=("b3-equiv")
    make b3-equiv-b2 || failures+=("b3-equiv-b2")
    make b3-checks || failures+=("b3-checks")
    crosstalk_report b3 $b3 build/flow/crosstalk/b3.txt none
    make b3-views || failures+=("b3-views")


}

derivative_a0() {
    build_step release-build-enc4 || failures+=("release-build-enc4")

    # the four-lane derivative: the rebuild against the mask record, sign-off and own checks. Its figures are
    # compared with runs/signoff.csv, which a run of its own with --record writes.
    enc4=build/flow4/results/ihp-sg13g2/dtu_enc4/eco
    make enc4-masks-compare || failures+=("enc4-masks-compare")
    signoff_config signoff/dtu_enc4.toml build/signoff/enc4
    make enc4-module-names || failures+=("enc4-module-names")
    make enc4-checks || failures+=("enc4-checks")
    make scan-enable-timing CHECKS_DESIGN=dtu_enc4 CHECKS_RESULTS=$enc4 || failures+=("scan-enable-timing dtu_enc4")
    make reset-tree-report CHECKS_DESIGN=dtu_enc4 CHECKS_RESULTS=$enc4 || failures+=("reset-tree-report dtu_enc4")
    make clock-slack CHECKS_SIGNOFF=build/signoff/enc4 || failures+=("clock-slack dtu_enc4")
    make cell-growth CHECKS_DESIGN=dtu_enc4 CHECKS_RESULTS=$enc4 CHECKS_NETLIST=build/enc4/synth/dtu_enc4.v \
        || failures+=("cell-growth dtu_enc4")
    make crosstalk-report CROSSTALK_DIR="$enc4/" CROSSTALK_OUT=build/flow4/crosstalk/a0.txt LAYOUT_HOME=build/flow4 \
        LAYOUT_DESIGN=dtu_enc4 || failures+=("crosstalk-report a0")

}

stream_c() {
    build_step release-build-c || failures+=("release-build-c")

    # the derivative's revision C0, the power-recovery mask set, on its own netlist and outline: the rebuild against its
    # mask record, sign-off with the power goal, its power by kind and unit, equivalence with its own copy and with A2's
    # copy, and own checks with the router's crosstalk warnings
    make c0-masks-compare || failures+=("c0-masks-compare")
    signoff_config signoff/dtu_enc4_c0.toml build/signoff/enc4_c0
    make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_c0 || failures+=("power-breakdown c0")
    make c0-equiv-final || failures+=("c0-equiv-final")
    make c0-checks || failures+=("c0-checks")
    make c0-views || failures+=("c0-views")

    # the derivative's revision C1, held as A3 is: the tail fill on C0
    signoff_config signoff/dtu_enc4_c1.toml build/signoff/enc4_c1
    make c1-xor || failures+=("c1-xor")
    make c1-masks-compare || failures+=("c1-masks-compare")
    make c1-equiv || failures+=("c1-equiv")
    make c1-equiv-c0 || failures+=("c1-equiv-c0")
    make c1-checks || failures+=("c1-checks")
    make c1-views || failures+=("c1-views")

    # the four-lane derivative A0, whose abstract C0, D0 and E0 keep
    derivative_a0
}

stream_d() {
    build_step release-build-d || failures+=("release-build-d")

    # the derivative's revision D0, the speed grade at 140 MHz, on its own netlist, constraints and outline: the rebuild
    # against its mask record, sign-off with the power goal at 7.142 ns, its power by kind and unit, equivalence with its
    # own copy and with C0's copy, and own checks with the memory clock offsets, the fill what-if and the crosstalk warnings
    make d0-constraints-check || failures+=("d0-constraints-check")
    make d0-masks-compare || failures+=("d0-masks-compare")
    signoff_config signoff/dtu_enc4_d0.toml build/signoff/enc4_d0
    make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_d0 || failures+=("power-breakdown d0")
    make d0-equiv-final || failures+=("d0-equiv-final")
    make d0-equiv-c0 || failures+=("d0-equiv-c0")
    make d0-equiv-c0-registers || failures+=("d0-equiv-c0-registers")
    make d0-checks || failures+=("d0-checks")
    make d0-fill-path || failures+=("d0-fill-path")
    make d0-views || failures+=("d0-views")

    # the derivative's revision D1, held as C1 is: the tail fill on D0
    signoff_config signoff/dtu_enc4_d1.toml build/signoff/enc4_d1
    make d1-xor || failures+=("d1-xor")
    make d1-masks-compare || failures+=("d1-masks-compare")
    make d1-equiv || failures+=("d1-equiv")
    make d1-equiv-d0 || failures+=("d1-equiv-d0")
    make d1-checks || failures+=("d1-checks")
    make d1-views || failures+=("d1-views")
}

stream_e() {
    build_step release-build-e || failures+=("release-build-e")

    # the derivative's revision E0 on single-port memories, on its own netlist and outline: the rebuild against its mask
    # record, sign-off with the power and die goals, its power by kind and unit, equivalence with its own copy, the
    # modules that the memory patch leaves against C0's, and own checks with the table clock offsets, the fill what-if
    # and the crosstalk warnings
    make e0-masks-compare || failures+=("e0-masks-compare")
    signoff_config signoff/dtu_enc4_e0.toml build/signoff/enc4_e0
    make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_e0 || failures+=("power-breakdown e0")
    make e0-equiv-final || failures+=("e0-equiv-final")
    make e0-same-modules || failures+=("e0-same-modules")
    make e0-checks || failures+=("e0-checks")
    make e0-fill-path || failures+=("e0-fill-path")
    make e0-views || failures+=("e0-views")

    # the derivative's revision E1, held as D1 is: the tail fill on E0
    signoff_config signoff/dtu_enc4_e1.toml build/signoff/enc4_e1
    make e1-xor || failures+=("e1-xor")
    make e1-masks-compare || failures+=("e1-masks-compare")
    make e1-equiv || failures+=("e1-equiv")
    make e1-checks || failures+=("e1-checks")
    make e1-views || failures+=("e1-views")
}

# Each stream writes its log and its failures to files of its own.
streams=(base c d e)
for name in "${streams[@]}"; do
    ( failures=(); "stream_$name"; printf '%s\n' "${failures[@]}" > "$release/$name.failures" ) > "$release/$name.log" 2>&1 &
    echo "release stream $name: log in $release/$name.log"
done
wait

for name in "${streams[@]}"; do
    if [ ! -f "$release/$name.failures" ]; then
        failures+=("stream $name: no list of failures, so it did not end")
        continue
    fi
    while IFS= read -r line; do
        [ -n "$line" ] && failures+=("$line")
    done < "$release/$name.failures"
    grep -E '^SIGNOFF ' "$release/$name.log" | sed "s/^/stream $name: /"
done

# checks across streams: C0's copy against A2's, the abstracts of C0, D0 and E0 against A0's, and E0's ports against
# C0's on every locked bench run and in the directed runs, with the memory figures
make c0-equiv-a2 || failures+=("c0-equiv-a2")
make c0-abstract-check || failures+=("c0-abstract-check")
make d0-abstract-check || failures+=("d0-abstract-check")
make e0-abstract-check || failures+=("e0-abstract-check")
make e0-compare || failures+=("e0-compare")
make e0-directed || failures+=("e0-directed")
make e0-monitors || failures+=("e0-monitors")

for failure in "${failures[@]}"; do
    echo "not signed off: $failure"
done
[ "${#failures[@]}" -eq 0 ]
