#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL by eqcheck: equiv.sh NETLIST OUT_DIR STAGES_DIR [DESIGN_JSON]
# STAGES_DIR is the folder of inner stages that gatesyn wrote beside the synthesized netlist
# (synthesize -stages), given to eqcheck as hints.
# DESIGN_JSON names the RTL of the reference (design.json, or build/a1/design.json for revision A1).
# The RTL reference comes from gatesyn ref. The scan outputs leave both designs and scan_en is
# held at 0, so the chains are compared in functional mode only.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=${2:-}
stages=${3:-}
design=${4:-$root/design.json}

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

[ -n "$stages" ] || fail "usage: equiv.sh NETLIST OUT_DIR STAGES_DIR [DESIGN_JSON]"
[ -f "$stages/hints.lec" ] || fail "missing synthesis stages in $stages"
[ -f "$design" ] || fail "missing design description $design"
[ -f "$netlist" ] || fail "missing netlist $netlist"
for tool in gatesyn eqcheck python3 perl; do
  command -v $tool > /dev/null || fail "no $tool"
done
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
for lib in $cell_lib $sram_libs; do
  [ -f "$lib" ] || fail "missing library $lib"
done

# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$out"
work=$(realpath "$out")
inputs=$work/inputs
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"
cp "$cell_lib" $sram_libs "$inputs/"
cp -r "$stages" "$inputs/stages"
cp "$root/tools/equiv.yaml" "$work/job.yaml"

# Reference
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "cannot read $design"
(cd "$root" && gatesyn ref --top akikiki_cmd --lib "$cell_lib" $(for lib in $sram_libs; do echo --lib "$lib"; done) \
  --remove-port scan_out --findings "$inputs/ref.findings" -o "$inputs/ref.v" $rtl) > "$work/ref.log" 2>&1 ||
  fail "gatesyn ref failed, see $work/ref.log"
! grep -q '^stop' "$inputs/ref.findings" || fail "gatesyn ref stopped, see $inputs/ref.findings"

# Netlist without scan_out, which becomes an internal wire
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\n\s*scan_out,\s*\n/\n/; s/^(\s*)output \[15:0\] scan_out;/$1wire [15:0] scan_out;/m' \
  "$netlist" > "$inputs/netlist.v"
grep -qE '^\s*wire \[15:0\] scan_out;' "$inputs/netlist.v" || fail "scan_out not found as an output of $netlist"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
echo "equivalence: exit $status after $(($(date +%s) - start)) s"
grep 'Verdict:' "$work/run.log" | sed 's/^.*\] //' | cut -c1-400
[ $status -eq 0 ] || fail "not proved (exit $status), see $work/run.log"
