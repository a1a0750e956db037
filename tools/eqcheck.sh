#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# Environment: RTL_FILES, DEFINES (of the configuration), NETLIST, STAGES, LIBS, WORK, THREADS
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$STAGES" "$work/in/stages"

# The scan outputs exist only once the chains are stitched: off the reference and the netlist.
perl -0pe 's/,\s*scan_out(\s*\))/$1/; s/\boutput\s*\[15:0\]\s*scan_out;/wire [15:0] scan_out;/' \
  "$NETLIST" > "$work/in/netlist.v"
define_args=()
for define in ${DEFINES:-}; do
  define_args+=(-D "$define")
done
lib_args=()
for lib in $LIBS; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top dnr_tile "${define_args[@]}" "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Undefined values of the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

libraries=$(printf "'%s', " $LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'dnr_tile'
verilog_design2_top: 'dnr_tile'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
