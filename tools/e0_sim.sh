#!/bin/bash
# e0_sim.sh FOLDER LOG SOURCES TOPS ARGUMENTS: one Poppy run in FOLDER, where the bench finds its data, with the
# sources listed in the file SOURCES and TOPS separated by commas
set -uo pipefail
folder=$1
log=$2
sources=$3
tops=$4
shift 4

top_options=()
for top in ${tops//,/ }; do
    top_options+=(--top "$top")
done
cache="${log%.log}.cache"
rm -rf "$cache"
mkdir -p "$(dirname "$log")"

(cd "$folder" && poppy sim -DFUNCTIONAL "${top_options[@]}" --cache "$cache" --seed 1 --threads 1 --build-threads 2 \
    -f "$sources" -nospecify "$@") > "$log" 2>&1
status=$?
rm -rf "$cache"
if [ "$status" -ne 0 ]; then
    echo "simulator exit $status, log $log"
    grep -E '^(ERROR|Error|FATAL|Fatal|%Error)|error:' "$log" | head -n 5
fi
exit "$status"
