#!/usr/bin/env bash
# Top-level bench on a netlist in Poppy: gates.sh NETLIST OUT_DIR [RUN ...]
# RUN is one quoted string: Poppy's start option for the registers (x, 0, 1 or random:SEED), then
# the run's plusargs. Without RUN the bench's eleven runs start from unknown registers, and the
# workload and resets runs also from all ones and from two random starts. Passes only when every
# run prints BENCH PASS.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
out=${2:-}

fail() {
  echo "GATES FAIL: $*"
  exit 1
}

[ -n "$netlist" ] && [ -n "$out" ] || fail "usage: gates.sh NETLIST OUT_DIR [RUN ...]"
shift 2
[ -f "$netlist" ] || fail "no netlist $netlist"
command -v poppy > /dev/null || fail "no poppy"
mkdir -p "$out"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# Runs and macro models from the design description
python3 - "$root/design.json" "$out" <<'PYTHON' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
open(f"{sys.argv[2]}/models.f", "w").write("".join(f"tb/models/{macro}.v\n" for macro in design["macros"]))
open(f"{sys.argv[2]}/bench.f", "w").write("".join(f"{name}\n" for name in bench["files"]))
open(f"{sys.argv[2]}/runs.txt", "w").write("".join(f"x {run}\n" for run in bench["plusargs"]))
open(f"{sys.argv[2]}/period.txt", "w").write(f"{design['clocks'][0]['period_ns']}\n")
PYTHON
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$out/runs.txt"
else
  for start in 1 random:1 random:2; do
    printf '%s +test=workload\n%s +test=resets\n' "$start" "$start" >> "$out/runs.txt"
  done
fi

cd "$root"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $(cat "$out/models.f" "$out/bench.f"); do
  [ -f "$file" ] || fail "missing input $file"
done
period=$(cat "$out/period.txt")

# The kit's functional models without delays or timing checks. Registers start unknown unless
# the run asks for a start (-initreg), and the bench holds both resets from time zero.
passed=0
failed=0
while read -r start run; do
  [ -n "$run" ] || continue
  name=$(echo "$start $run" | tr -d '+' | tr ' :' ',_' | tr -c 'a-zA-Z0-9,=_\n' '_')
  log="$out/$name.log"
  initreg=()
  [ "$start" = x ] || initreg=(-initreg "$start")
  began=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -D FUNCTIONAL -D UNIT_DELAY= -nospecify --threads 2 --build-threads 2 --cache "$out/cache" "${initreg[@]}" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -f "$out/models.f" "$netlist" -Itb -f "$out/bench.f" \
    --top akikiki_cmd_tb --seed 1 $run +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(($(date +%s) - began))
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "$start $run: pass, $seconds s $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "$start $run: FAIL, $seconds s: $(grep -m 1 '^BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
done < "$out/runs.txt"
echo "gate-level runs on $netlist: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
