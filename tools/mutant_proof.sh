#!/bin/bash
# mutant_proof.sh SOURCE NUMBER MODULE WORK THREADS
# A seed-4 survivor written into a copy of SOURCE's RTL (scripts/mutant_edits.py), its module synthesized by
# gatesyn with MUTANT=1 and checked by eqcheck against the same module of SOURCE's RTL: mode replace with the
# registers free, from rst_n held 4 ticks, scan_en at 0, macros compared at their pins. Exit as eqcheck's.
set -u
source_tree=$1
number=$2
top=$3
work=$4
threads=$5

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
std=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dual=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
single=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/rtl" "$work/eq/in"
cp "$source_tree"/rtl/*.sv "$work/rtl/"
python3 scripts/mutant_edits.py "$work/rtl" "$number" || exit 3
diff -ru "$source_tree/rtl" "$work/rtl" > "$work/mutation.diff"
files=$(python3 -c 'import json, sys; print(" ".join(f.split("rtl/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
    "$source_tree/design.json")
candidate=$(for f in $files; do printf '%s ' "$work/rtl/$f"; done)
golden=$(for f in $files; do printf '%s ' "$source_tree/rtl/$f"; done)

# the flow's dont-use cells, so that the mutant's netlist is made as the layout's is
gatesyn --top "$top" -G MUTANT=1 --lib "$std" --lib "$dual" --lib "$single" \
    --lef "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef" --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
    --period 8695 --same-polarity --registers keep --reset rst_n \
    --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 --dont-use sg13g2_sighold --dont-use sg13g2_dfrbp_2 \
    --threads "$threads" --stages "$work/eq/in/stages" -o "$work/eq/in/netlist.v" $candidate \
    > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; exit 3; }
gatesyn ref --top "$top" --threads "$threads" --lib "$std" --lib "$dual" --lib "$single" -o "$work/eq/in/ref.v" \
    --findings "$work/eq/in/ref.findings" $golden > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 3; }

# a module without a clock is compared as logic alone
sequential=""
if grep -q "input clk" "$work/eq/in/ref.v"; then
    sequential="clock: ['clk']
control_rule: off
reset: {rst_n: 0}
reset_cycles: 4"
fi
constants=""
grep -q "scan_en" "$work/eq/in/ref.v" && constants="constants: {scan_en: 0}"
cat > "$work/eq/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$std', '$dual', '$single']
mode: replace
golden_x: free
coarse_cells: true
$sequential
$constants
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$(realpath "$work/eq")" || exit 3
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -E 'Verdict|ERROR' eqcheck.out | tail -n 2
echo "mutant $number in $top: equivalence check exit $status"
exit $status
