#!/bin/bash
# Functional-mode equivalence of a level's final netlist with its RTL, with
# scan_en and test_mode held low and the scan outputs taken off both sides.
# usage: tools/equiv.sh LEVEL BUILD_DIR "RTL FILES" "CELL LIBS" "MACRO LIBS" "BLACKBOXES" CLOCKS...
set -euo pipefail
level=$1
build=$(realpath "$2")
rtl=$3
libs=$(realpath $4)
macro_libs=$(realpath $5)
boxes=$6
shift 6
clocks=$*

# eqcheck wants a real folder with its inputs one folder below
work=$build/equiv
rm -rf "$work"
mkdir -p "$work/in"

box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
lib_args=()
for lib in $libs $macro_libs; do
  lib_args+=(--lib "$lib")
done

"${GATESYN:-gatesyn}" ref --top "$level" "${lib_args[@]}" "${box_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1

sed -e '/^    scan_out,$/d' -e 's/^ output \(\[[0-9]*:0\] \)\?scan_out;/ wire \1scan_out;/' \
  "$build/final.v" > "$work/in/net.v"
if grep -q '^ output.*scan_out;' "$work/in/net.v"; then
  echo "equiv: scan_out still an output of the netlist copy" >&2
  exit 1
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(echo $libs $macro_libs | sed 's/ /, /g')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(echo $clocks | sed 's/ /, /g')]"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "control_rule: off"
  echo "budget_wall_s: 1200"
  echo "hints: ['in/stages']"
  echo "report_json: report.json"
} > "$work/job.yaml"
cp -r "$build/synth_stages" "$work/in/stages"

cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
