# Steps shared by the equivalence scripts, sourced by them
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

need() {
  for tool in "$@"; do
    command -v $tool > /dev/null || fail "no $tool"
  done
  for lib in $cell_lib $sram_libs; do
    [ -f "$lib" ] || fail "missing library $lib"
  done
}

# Working folder
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one level below.
prepare_work() {
  mkdir -p "$1"
  work=$(realpath "$1")
  inputs=$work/inputs
  rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
  mkdir -p "$inputs"
  cp "$cell_lib" $sram_libs "$inputs/"
}

# Job file, with EQUIV_THREADS and EQUIV_BUDGET_S in place of its threads and wall budget where set
copy_job() {
  cp "$root/tools/$1" "$work/job.yaml"
  [ -z "${EQUIV_THREADS:-}" ] || sed -i "s/^threads: .*/threads: $EQUIV_THREADS/" "$work/job.yaml"
  [ -z "${EQUIV_BUDGET_S:-}" ] || sed -i "s/^budget_wall_s: .*/budget_wall_s: $EQUIV_BUDGET_S/" "$work/job.yaml"
}

# RTL reference of a design description, without scan_out
write_reference() {
  local rtl
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1") ||
    fail "cannot read $1"
  (cd "$root" && gatesyn ref --top akikiki_cmd --lib "$cell_lib" $(for lib in $sram_libs; do echo --lib "$lib"; done) \
    --remove-port scan_out --findings "$inputs/ref.findings" -o "$inputs/ref.v" $rtl) > "$work/ref.log" 2>&1 ||
    fail "gatesyn ref failed, see $work/ref.log"
  ! grep -q '^stop' "$inputs/ref.findings" || fail "gatesyn ref stopped, see $inputs/ref.findings"
}

# A netlist whose scan_out becomes an internal wire
without_scan_out() {
  [ -f "$1" ] || fail "missing netlist $1"
  perl -0pe 's/,\s*scan_out\s*\)/)/; s/\n\s*scan_out,\s*\n/\n/; s/^(\s*)output \[15:0\] scan_out;/$1wire [15:0] scan_out;/m' \
    "$1" > "$2"
  grep -qE '^\s*wire \[15:0\] scan_out;' "$2" || fail "scan_out not found as an output of $1"
}

# The job, its exit and wall time, its verdict and what it compared. Only exit 0 passes.
run_job() {
  local start status
  start=$(date +%s)
  (cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
  status=$?
  echo "equivalence: exit $status after $(($(date +%s) - start)) s"
  grep 'Verdict:' "$work/run.log" | sed 's/^.*\] //' | cut -c1-400
  [ ! -f "$work/report.json" ] || python3 - "$work/report.json" << 'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
for design in report.get("designs", []):
    free = design["free_variables"]
    points = design["compare_points"]
    print(f"{design['role']}: {points['collected']} compare points, {free['sequential_outputs']} register outputs, "
          f"{free['common']} of {free['collected']} free variables paired, {free['one_sided']} one-sided")
EOF
  [ $status -eq 0 ] || fail "not proved (exit $status), see $work/run.log"
}
