#!/bin/sh
# ==============================================================================
# gate_proof.sh   Gated unit against its ungated release
# ==============================================================================
#
# tools/gate_proof.sh WORK_DIR UNIT HELD_INPUT CLOCKS LIBS -- RELEASE_FILES -- GATED_FILES
#
# CLOCKS is a comma list. Only exit code 0 is a proof.

set -e

work=$1
unit=$2
held=$3
clocks=$4
shift 4
libs=""
while [ "$1" != "--" ]; do
    libs="$libs $1"
    shift
done
shift
release=""
while [ "$1" != "--" ]; do
    release="$release $(realpath "$1")"
    shift
done
shift
gated=""
for file in "$@"; do
    gated="$gated $(realpath "$file")"
done

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
tools=$(realpath "$(dirname "$0")")

# ------------------------------------------------------------------------------
# Shells
# ------------------------------------------------------------------------------

# Both designs sit in one top with the gated unit's ports and one instance
# name, so that their registers carry the same names. The release shell
# leaves the held input unread.
"${GATESYN:-gatesyn}" ports --top "$unit" -o "$work/ports.json" $gated
python3 "$tools/unit_shell.py" "$work/ports.json" "$unit" release_shell "$held" > "$work/release_shell.sv"
python3 "$tools/unit_shell.py" "$work/ports.json" "$unit" gated_shell > "$work/gated_shell.sv"

# ------------------------------------------------------------------------------
# Reference and candidate
# ------------------------------------------------------------------------------

# The macro models come in as RTL, so no Liberty view of a macro may be given.
# Their memories are built from registers, up to the 16,384 bits of the
# 256x64.
"${GATESYN:-gatesyn}" ref --top release_shell --findings "$work/in/ref.found" -o "$work/in/ref.v" \
    "$work/release_shell.sv" $release
"${GATESYN:-gatesyn}" --top gated_shell $(for lib in $libs; do echo --lib $lib; done) \
    --threads 4 --same-polarity --provable --mem-max-bits 16384 --stages "$work/in/stages" \
    -o "$work/in/net.v" "$work/gated_shell.sv" $gated

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Each clock gate stands for the enable of the registers behind it. Several
# clocks need the glitch rule off.
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'release_shell'
verilog_design2_top: 'gated_shell'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
clock_gates: as_enables
constants: {$held: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 4
report_json: report.json
log_file: eqcheck.log
JOB
case "$clocks" in
    *,*) echo "control_rule: off" >> "$work/job.yaml" ;;
esac

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
