#!/bin/sh
# ==============================================================================
# eqcheck.sh   Equivalence of a laid-out netlist with the RTL
# ==============================================================================
#
# tools/eqcheck.sh WORK_DIR NETLIST HINTS_DIR LIBS -- RTL_FILES...

set -e

work=$1
netlist=$2
hints=$3
shift 3
libs=""
while [ "$1" != "--" ]; do
    libs="$libs $1"
    shift
done
shift

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference and candidate
# ------------------------------------------------------------------------------

# Scan outputs are rewired by the layout, so both sides lose them.
"${GATESYN:-gatesyn}" ref --top bbrx $(for lib in $libs; do echo --lib $lib; done) \
    --remove-port scan_out --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"
python3 "$(dirname "$0")/drop_port.py" "$netlist" "$work/in/net.v" bbrx scan_out
cp -r "$hints" "$work/in/hints"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bbrx'
verilog_design2_top: 'bbrx'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_1056, clk_528, clk_66, clk_apb, clk_scan]
hints: ['in/hints']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_dec_n: 0, rst_afe_n: 0, rst_apb_n: 0}
reset_cycles: 4
budget_wall_s: 1200
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
