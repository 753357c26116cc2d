#!/bin/bash
# Every sign-off run (with the release bars) and own check runs, so one failure does not hide the next. Only SIGNOFF PASS of
# every configuration with every own check passed is a pass. Four streams run side by side, each building its layouts
# and then signing them off: the base and its revisions, the four-lane derivative's A0 to A3, its mask sets C0 and D0
# with their tail-fill stages, and its mask set E0 on single-port memories with its tail-fill stage. The checks that read
# two streams' results run once every stream has ended.
set -uo pipefail
cd "$(dirname "$0")/.."

release=build/release
mkdir -p $release
failures=()

signoff_config() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --release "$@" --out "$out" 2>&1 | tee "$out.log"
    if ! grep -q '^SIGNOFF PASS' "$out.log"; then
        failures+=("$config: $(grep -E '^SIGNOFF ' "$out.log" || echo 'no verdict')")
    fi
}

stream_base() {
    make release-build-base || failures+=("release-build-base")

    # base
    signoff_config signoff/dtu_enc.toml build/signoff/full
    for target in floorplan-check-final scan-check-final layout-fill-path; do
        make "$target" || failures+=("$target")
    done
    eco=build/flow/results/ihp-sg13g2/dtu_enc/eco
    make scan-sim DFT_STAGE=final DFT_RESULTS=$eco || failures+=("scan-sim")
    make four-state DFT_STAGE=final DFT_RESULTS=$eco || failures+=("four-state")
    make clock-report DFT_CLOCK_STAGE=final DFT_RESULTS=$eco || failures+=("clock-report")

    # revision B1: stage 1 alone, then both stages, and the front-end layers of each against the base
    signoff_config signoff/dtu_enc_b1_swap.toml build/signoff/b1_swap
    signoff_config signoff/dtu_enc_b1.toml build/signoff/b1
    make b1-xor || failures+=("b1-xor")
    make b1-equiv-swap || failures+=("b1-equiv-swap")
    make b1-equiv-fill || failures+=("b1-equiv-fill")

    # Own checks on each stage. The stages leave the kept ties that they replaced without a load, and the scan
    # check counts the used spares against the reports of every stage on the base.
    freed_swap='*.u_late_tie.u_cell'
    freed_fill="$freed_swap *.u_enable_tie_*.u_cell"
    for variant in b1_swap b1_fill; do
        results=build/flow/results/ihp-sg13g2/dtu_enc/$variant
        freed=$freed_swap
        reports=build/flow/reports/ihp-sg13g2/dtu_enc/b1_swap/6_0_swap_late.rpt
        if [ "$variant" = b1_fill ]; then
            freed=$freed_fill
            reports="$reports build/flow/reports/ihp-sg13g2/dtu_enc/b1_fill/6_0_tail_fill.rpt"
        fi
        CHECK_FREED=$freed make layout-check LAYOUT_CHECK_DEF=$results/6_final.def || failures+=("floorplan-check $variant")
        make scan-check-final FINAL_DEF=$results/6_final.def SCAN_CHECK_STAGE_REPORT="$reports" \
            || failures+=("scan-check-final $variant")
        make scan-sim DFT_STAGE=final DFT_RESULTS=$results DFT_HOME=build/dft_$variant || failures+=("scan-sim $variant")
        make four-state DFT_STAGE=final DFT_RESULTS=$results DFT_HOME=build/dft_$variant || failures+=("four-state $variant")
        make clock-report DFT_CLOCK_STAGE=final DFT_RESULTS=$results DFT_HOME=build/dft_$variant \
            || failures+=("clock-report $variant")
    done

    # own checks of release 1.0's findings on the base and both stages
    for variant in eco b1_swap b1_fill; do
        results=build/flow/results/ihp-sg13g2/dtu_enc/$variant
        make scan-enable-timing CHECKS_RESULTS=$results || failures+=("scan-enable-timing $variant")
    done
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
    crosstalk_report b1_swap build/flow/results/ihp-sg13g2/dtu_enc/b1_swap build/flow/crosstalk/b1_swap.txt listed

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

    # B1's fill paths from its sign-off's timing, beside the stage's own report
    python3 scripts/fill_path_signoff.py build/signoff/b1 --lanes 3 --report build/flow/b1_fill_path.rpt \
        || failures+=("b1 fill path from sign-off")

}

stream_enc4() {
    make release-build-enc4 || failures+=("release-build-enc4")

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

    # the derivative's revision A1: the tail-fill stage on A0, its front-end layers against A0's, the stage's
    # netlist against the A1 sources, and its own checks. As for A0, its figures are compared with
    # runs/signoff.csv, which a run of its own with --record writes.
    signoff_config signoff/dtu_enc4_a1.toml build/signoff/enc4_a1
    make enc4-a1-xor || failures+=("enc4-a1-xor")
    make enc4-a1-equiv || failures+=("enc4-a1-equiv")
    make enc4-a1-checks || failures+=("enc4-a1-checks")
    make enc4-a1-views || failures+=("enc4-a1-views")
    python3 scripts/fill_path_signoff.py build/signoff/enc4_a1 --lanes 4 --report build/flow4/a1_fill_path.rpt \
        || failures+=("a1 fill path from sign-off")

    # the derivative's revision A2: the reset-order fix on A0, as B2 on B1 stage 1
    signoff_config signoff/dtu_enc4_a2.toml build/signoff/enc4_a2
    make enc4-a2-xor || failures+=("enc4-a2-xor")
    make a2-masks-compare || failures+=("a2-masks-compare")
    make enc4-a2-equiv || failures+=("enc4-a2-equiv")
    make enc4-a2-equiv-unpatched || failures+=("enc4-a2-equiv-unpatched")
    make enc4-a2-checks || failures+=("enc4-a2-checks")
    crosstalk_report a0 $enc4 build/flow4/crosstalk/a0.txt listed LAYOUT_HOME=build/flow4 LAYOUT_DESIGN=dtu_enc4
    crosstalk_report a2 build/flow4/results/ihp-sg13g2/dtu_enc4/a2 build/flow4/crosstalk/a2.txt none \
        LAYOUT_HOME=build/flow4 LAYOUT_DESIGN=dtu_enc4
    make enc4-a2-views || failures+=("enc4-a2-views")

    # the derivative's revision A3, held as B3 is: the tail fill on A2
    signoff_config signoff/dtu_enc4_a3.toml build/signoff/enc4_a3
    make enc4-a3-xor || failures+=("enc4-a3-xor")
    make a3-masks-compare || failures+=("a3-masks-compare")
    make enc4-a3-equiv || failures+=("enc4-a3-equiv")
    make enc4-a3-equiv-a2 || failures+=("enc4-a3-equiv-a2")
    make enc4-a3-checks || failures+=("enc4-a3-checks")
    crosstalk_report a3 build/flow4/results/ihp-sg13g2/dtu_enc4/a3 build/flow4/crosstalk/a3.txt none \
        LAYOUT_HOME=build/flow4 LAYOUT_DESIGN=dtu_enc4
    make enc4-a3-views || failures+=("enc4-a3-views")

}

stream_c() {
    make release-build-c || failures+=("release-build-c")

    # the derivative's revision C0, the power-recovery mask set, on its own netlist and outline: the rebuild against its
    # mask record, sign-off with the power goal, its power by kind and unit, equivalence with its own copy and with A2's
    # copy, own checks with the router's crosstalk warnings, and the spare-flop trial stage with its XOR
    make c0-masks-compare || failures+=("c0-masks-compare")
    signoff_config signoff/dtu_enc4_c0.toml build/signoff/enc4_c0
    make power-breakdown CHECKS_SIGNOFF=build/signoff/enc4_c0 || failures+=("power-breakdown c0")
    make c0-equiv-final || failures+=("c0-equiv-final")
    make c0-checks || failures+=("c0-checks")
    make c0-trial || failures+=("c0-trial")
    make c0-trial-xor || failures+=("c0-trial-xor")
    make c0-views || failures+=("c0-views")

    # the derivative's revision C1, held as A3 is: the tail fill on C0
    signoff_config signoff/dtu_enc4_c1.toml build/signoff/enc4_c1
    make c1-xor || failures+=("c1-xor")
    make c1-masks-compare || failures+=("c1-masks-compare")
    make c1-equiv || failures+=("c1-equiv")
    make c1-equiv-c0 || failures+=("c1-equiv-c0")
    make c1-checks || failures+=("c1-checks")
    make c1-views || failures+=("c1-views")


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
    make release-build-e || failures+=("release-build-e")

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
streams=(base enc4 c e)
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
