#!/bin/sh
# Equivalence check of a layout netlist against the RTL, with eqcheck
#
# eqcheck refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
set -e
top=$1 elements=$2 netlist=$3 stages=$4 work=$5 threads=$6 budget=$7 libs=$8
shift 8

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

lib_flags=
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done

# Reference from the RTL, without the scan outputs that the layout adds
gatesyn ref --top "$top" $lib_flags -G ELEMENTS="$elements" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ctl_clk, smp_clk, lrx_clk, scan_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
