#!/bin/bash
set -uo pipefail
label=$1
expect=$2
netlist=$3
design=$4
log=$5
threads=${FILL_SIM_THREADS:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "$label: FAIL, $*"
    exit 1
}

[ "$expect" = pass ] || [ "$expect" = fail ] || fail "expectation '$expect' is neither pass nor fail"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -f "$design" ] || fail "no copy description $design"

# top, bench, memories and the fill run, from the copy's description
field() {
    python3 - "$design" "$1" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
what = sys.argv[2]
if what == "run":
    runs = [run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=fill"]
    if len(runs) != 1:
        sys.exit(f"{len(runs)} fill runs in {sys.argv[1]}, expected one")
    print(runs[0])
elif what == "bench":
    print(" ".join(design["bench"]["files"]))
elif what == "bench_top":
    print(design["bench"]["top"])
elif what == "top":
    print(design["top"])
elif what == "macros":
    print(" ".join(design["macros"]))
EOF
}
run=$(field run) || fail "no fill run in $design"
bench=$(field bench) || fail "no bench files in $design"
bench_top=$(field bench_top) || fail "no bench top in $design"
top=$(field top) || fail "no top in $design"
macros=$(field macros) || fail "no memories in $design"
[ -n "$bench" ] && [ -n "$macros" ] || fail "no bench files or memories in $design"

# the netlist's ports against the bench's instance, since a port left out would float
netlist_ports=$(awk -v top="$top" '$1 == "module" && $2 == top { on = 1 } on { print } on && /\);/ { exit }' "$netlist" \
    | sed "s/^ *module $top *(//" | tr -d ' ();' | tr ',' '\n' | grep . | sort)
bench_ports=$(awk -v top="$top" '$1 == top && $3 == "(" { on = 1 } on { print } on && /\);/ { exit }' $bench \
    | grep -oE '^ *\.[A-Za-z_0-9]+' | tr -d ' .' | sort)
[ -n "$netlist_ports" ] || fail "no module $top in $netlist"
[ -n "$bench_ports" ] || fail "no instance of $top in the bench"
if [ "$netlist_ports" != "$bench_ports" ]; then
    diff <(echo "$bench_ports") <(echo "$netlist_ports") | grep '^[<>]' | sed "s/^/$label: ports, bench < > netlist: /"
    fail "the netlist's ports differ from the bench's instance"
fi

models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $macros; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# the locked bench drives scan_en, test_mode and scan_in to 0 itself
start=$(date +%s.%N)
poppy sim +define+FUNCTIONAL -nospecify "${models[@]}" "$netlist" $bench tests/run_end.sv \
    --top "$bench_top" --top run_end --seed 1 --threads "$threads" --cache "$(dirname "$log")/cache" \
    $run > "$log" 2>&1
status=$?
wall=$(echo "$(date +%s.%N) - $start" | bc)

verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
ended=$(grep -E '^run end: ' "$log" | tail -n 1)
echo "$label: $netlist, $run, $threads threads"
end_time=${ended#run end: }
[ -n "$ended" ] || end_time="no end of run"
printf '%s: poppy exit %d, %.1f s wall, simulated to %s\n' "$label" "$status" "$wall" "$end_time"
grep -E '^(lane [0-9]+: [0-9]+ fill bits|checks [0-9]+)' "$log" | sed "s/^/$label: /"
grep -m 3 '^ERROR' "$log" | sed "s/^/$label: /"
echo "$label: ${verdict:-no verdict}, log $log"

# a run that did not reach the bench's verdict is no result either way
if [ "$status" -ne 0 ] || [ -z "$verdict" ] || [ -z "$ended" ]; then
    tail -n 5 "$log" | sed "s/^/$label: /"
    fail "the simulation did not run to the bench's verdict"
fi

if [ "$expect" = pass ]; then
    [ "$verdict" = "BENCH PASS" ] || fail "the fill test fails where it must pass"
    echo "$label: PASS, the fill test passes"
    exit 0
fi

# Each error printed must be a tone whose index and load are right and whose bits differ, so that the failure
# comes from the bits and not from a netlist that does not run. The bench prints only its first 25 errors.
[ "$verdict" != "BENCH PASS" ] || fail "the fill test passes where it must fail"
tone_bits='^ERROR [0-9.]+ ns: lane [0-9]+ symbol [0-9]+ tone [0-9]+ at edge [0-9]+: index ([0-9]+) load ([0-9]+) bits [0-9a-f]+, expected index \1 load \2 bits [0-9a-f]+$'
bits=$(grep -cE "$tone_bits" "$log")
others=$(grep '^ERROR' "$log" | grep -v '^ERROR further errors not printed$' | grep -cvE "$tone_bits")
[ "$bits" -gt 0 ] && [ "$others" -eq 0 ] \
    || fail "the fill test fails, but $others of the errors printed are not tone bits alone"
echo "$label: PASS, the fill test fails, and the $bits errors printed are all tone bits"
