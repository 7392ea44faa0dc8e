#!/usr/bin/env bash
# Register cones of a gate netlist against the same cones of the RTL, by eqcheck:
# equiv_cones.sh NETLIST BASE OUT_DIR DESIGN_JSON --register NAME... [--changed NET...] [--rename NETLIST_NAME=RTL_NAME...]
# The job compares the data, clock and reset pins of the named registers as functions of every
# other register, clock gate output, macro output and port. Before it runs, the script fails if
# NETLIST's change against BASE, or a --changed net of the RTL, reaches any other register or output.
set -u
source "$(dirname "$0")/equiv_lib.sh"
netlist=${1:-}
base=${2:-}
out=${3:-}
design=${4:-}

[ -n "$design" ] || fail "usage: equiv_cones.sh NETLIST BASE OUT_DIR DESIGN_JSON --register NAME..."
shift 4
[ -f "$design" ] || fail "missing design description $design"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$base" ] || fail "missing netlist $base"
need gatesyn eqcheck python3

prepare_work "$out"
copy_job equiv_cones.yaml
write_reference "$design"
python3 "$root/tools/equiv_cone.py" --golden "$inputs/ref.v" --candidate "$netlist" --base "$base" \
  $(for lib in $cell_lib $sram_libs; do echo --liberty "$lib"; done) \
  --out-golden "$inputs/golden.v" --out-candidate "$inputs/netlist.v" "$@" || fail "no cones written"
run_job
