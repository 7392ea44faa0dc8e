#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL by eqcheck: equiv.sh NETLIST OUT_DIR STAGES_DIR [DESIGN_JSON]
# STAGES_DIR is the folder of inner stages that gatesyn wrote beside the synthesized netlist
# (synthesize -stages), given to eqcheck as hints.
# DESIGN_JSON names the RTL of the reference (design.json, or build/a1/design.json for revision A1).
# The RTL reference comes from gatesyn ref. The scan outputs leave both designs and scan_en is
# held at 0, so the chains are compared in functional mode only.
set -u
source "$(dirname "$0")/equiv_lib.sh"
netlist=${1:-}
out=${2:-}
stages=${3:-}
design=${4:-$root/design.json}

[ -n "$stages" ] || fail "usage: equiv.sh NETLIST OUT_DIR STAGES_DIR [DESIGN_JSON]"
[ -f "$stages/hints.lec" ] || fail "missing synthesis stages in $stages"
[ -f "$design" ] || fail "missing design description $design"
need gatesyn eqcheck python3 perl

prepare_work "$out"
cp -r "$stages" "$inputs/stages"
copy_job equiv.yaml
write_reference "$design"
without_scan_out "$netlist" "$inputs/netlist.v"
run_job
