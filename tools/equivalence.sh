#!/bin/bash
# Equivalence of a placed level against its RTL

set -euo pipefail
level=$1
build=$(realpath "$2")
netlist=$(realpath "$3")
shift 3
rtl=("$@")

# Libraries as the flow reads them
libs=$(tclsh <<'TCL'
source flow/common/platform.tcl
puts [join [concat $slow_libs $sram_libs]]
TCL
)
lib_args=()
yaml_libs=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
  yaml_libs+=("'$lib'")
done

# The checker refuses inputs in its own folder and paths through links
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: reference of $level"
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out -o "$work/in/reference.v" "${rtl[@]}" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }
cp "$netlist" "$work/in/placed.v"
hints="[]"
if [ -d "$build/stages" ]; then
  cp -r "$build/stages" "$work/in/stages"
  hints="['in/stages']"
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(IFS=,; echo "${yaml_libs[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: $hints
budget_wall_s: 600
threads: 4
report_json: 'report.json'
YAML

echo "equivalence: checking $(basename "$netlist") of $level against its RTL"
cd "$work"
if eqcheck --config job.yaml > check.log 2>&1; then
  tail -3 check.log
  echo "equivalence: $level equivalent"
else
  status=$?
  tail -20 check.log
  echo "equivalence: $level FAILED with exit $status (1 differs, 2 no answer, 3 and up refused or could not run)"
  exit 1
fi
