#!/usr/bin/env bash
# Clock insertion delay, skew, level delays and slews at every corner and mode: clock_tree.sh DEF PARASITICS OUT_DIR [SPEF_DIR]
# PARASITICS is extract (a routed DEF), spef (SPEF_DIR/CORNER.spef) or estimate (a placed DEF).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:-}
parasitics=${2:-}
out=${3:-}
spef_dir=${4:-}
corners="slow typical fast"
modes="func shift"
insertion_limit=4.0
skew_limit=0.6
macro_pins=18

fail() {
  echo "CLOCK FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: clock_tree.sh DEF extract|spef|estimate OUT_DIR [SPEF_DIR]"
[ -f "$layout" ] || fail "missing layout $layout"
command -v openroad > /dev/null || fail "no openroad"
case $parasitics in
  extract | estimate) ;;
  spef) [ -n "$spef_dir" ] || fail "spef needs a SPEF_DIR" ;;
  *) fail "unknown parasitics source $parasitics" ;;
esac
mkdir -p "$out"
rm -f "$out"/*.log "$out/clock_tree.txt"

# One session for each corner and mode
# An extracting session writes its corner's SPEF, which the second mode of that corner reads.
run() {
  local corner=$1
  local mode=$2
  local source=$3
  local spef=$4
  (cd "$root" && CLOCK_DEF=$layout CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_PARASITICS=$source \
    CLOCK_SPEF=$spef openroad -no_init -exit checks/clock_tree.tcl) > "$out/${corner}_$mode.log" 2>&1
}

start=$(date +%s)
for corner in $corners; do
  (
    case $parasitics in
      extract)
        run "$corner" func extract "$out/spef/$corner.spef" &&
          run "$corner" shift spef "$out/spef/$corner.spef"
        ;;
      spef)
        run "$corner" func spef "$spef_dir/$corner.spef" &&
          run "$corner" shift spef "$spef_dir/$corner.spef"
        ;;
      estimate)
        run "$corner" func estimate "" &&
          run "$corner" shift estimate ""
        ;;
    esac
  ) &
done
wait
finished=$(date +%s)

# Table and verdict
failed=0
for corner in $corners; do
  for mode in $modes; do
    log=$out/${corner}_$mode.log
    if [ ! -f "$log" ] || grep -q '^FAIL' "$log" || [ "$(grep -c '^ARRIVAL' "$log")" -ne 2 ] ||
      [ "$(grep -c '^LEVEL' "$log")" -ne 3 ] || [ "$(grep -c '^SLEW' "$log")" -ne 2 ]; then
      grep '^FAIL' "$log" 2> /dev/null
      echo "CLOCK FAIL: $corner $mode did not run to the end, see $log"
      failed=1
    fi
  done
done
[ $failed -eq 0 ] || exit 1

grep -h '^ARRIVAL' "$out"/*.log | sort -k2,2 -k3,3 -k4,4 > "$out/arrivals.txt"
awk -v insertion="$insertion_limit" -v skew="$skew_limit" \
  -v macros="$macro_pins" -v seconds="$((finished - start))" -v source="$parasitics" '
  BEGIN {
    printf "%-8s %-6s %-11s %6s %6s %9s %9s %9s %6s %9s  %s\n", "corner", "mode", "clock", "sinks", "macro", "min_ns", "max_ns", "skew_ns", "gates", "gate_max", "verdict"
  }
  {
    verdict = "ok"
    if ($8 > insertion || ($14 != "-" && $15 > insertion)) verdict = "FAIL insertion"
    if ($9 > skew) verdict = (verdict == "ok" ? "FAIL" : verdict) " skew"
    if ($4 == "clk_core" && $6 != macros) verdict = (verdict == "ok" ? "FAIL" : verdict) " macro pins"
    if (verdict != "ok") failures++
    printf "%-8s %-6s %-11s %6d %6d %9.3f %9.3f %9.3f %6d %9s  %s\n", $2, $3, $4, $5, $6, $7, $8, $9, $13, $15, verdict
    if ($8 > worst) { worst = $8; where = $2 " " $3 " " $4 " at " $12 }
    key = $2 " " $3
    if (!(key in low)) order[++keys] = key
    if (!(key in low) || $7 < low[key]) low[key] = $7
    if (!(key in high) || $8 > high[key]) high[key] = $8
    if ($9 > widest) { widest = $9; spread = $2 " " $3 " " $4 " from " $11 " to " $12 }
  }
  END {
    printf "parasitics: %s; limits: insertion %.1f ns, skew %.1f ns, %d SRAM clock pins on clk_core; %d s\n", source, insertion, skew, macros, seconds
    printf "latest arrival: %.3f ns, %s\n", worst, where
    printf "widest skew: %.3f ns, %s\n", widest, spread
    for (k = 1; k <= keys; k++) {
      key = order[k]
      printf "both clocks, %s: %.3f to %.3f ns, %.3f ns apart (not judged)\n", key, low[key], high[key], high[key] - low[key]
    }
    if (NR != 12) { printf "CLOCK FAIL: %d of 12 rows\n", NR; exit 1 }
    if (failures) { printf "CLOCK FAIL: %d of 12 rows over a limit\n", failures; exit 1 }
  }' "$out/arrivals.txt" > "$out/clock_tree.txt"
status=$?

# Levels of clk_core against their budgets, and slews against the SDC's limit
grep -h '^LEVEL' "$out"/*.log | sort -k2,2 -k3,3 > "$out/levels.txt"
grep -h '^SLEW' "$out"/*.log | sort -k2,2 -k3,3 -k4,4 > "$out/slews.txt"
grep -h '^DATA' "$out"/*.log | sort -u > "$out/data_cells.txt"
awk '
  BEGIN {
    printf "%-8s %-6s %-11s %-6s %9s %9s  %-8s %s\n", "corner", "mode", "clock", "level", "budget_ns", "worst_ns", "verdict", "at"
  }
  {
    verdict = ($7 == "missing") ? "FAIL no tap" : (($7 > $6) ? "FAIL" : "ok")
    if (verdict != "ok") failures++
    printf "%-8s %-6s %-11s %-6s %9.3f %9s  %-8s %s\n", $2, $3, $4, $5, $6, $7, verdict, $8
  }
  END {
    if (NR != 18) { printf "CLOCK FAIL: %d of 18 level rows\n", NR; exit 1 }
    if (failures) { printf "CLOCK FAIL: %d of 18 level rows over their budget\n", failures; exit 1 }
  }' "$out/levels.txt" >> "$out/clock_tree.txt" || status=1
awk '
  BEGIN {
    printf "%-8s %-6s %-11s %6s %9s %9s %5s  %-8s %s\n", "corner", "mode", "clock", "pins", "limit_ns", "worst_ns", "over", "verdict", "at"
  }
  {
    verdict = ($8 > 0 || $7 > $6) ? "FAIL slew" : "ok"
    if (verdict != "ok") failures++
    printf "%-8s %-6s %-11s %6d %9.3f %9.3f %5d  %-8s %s\n", $2, $3, $4, $5, $6, $7, $8, verdict, $9
  }
  END {
    if (NR != 12) { printf "CLOCK FAIL: %d of 12 slew rows\n", NR; exit 1 }
    if (failures) { printf "CLOCK FAIL: %d of 12 slew rows over the limit\n", failures; exit 1 }
  }' "$out/slews.txt" >> "$out/clock_tree.txt" || status=1
if [ -s "$out/data_cells.txt" ]; then
  echo "CLOCK FAIL: $(awk '{ print $5 }' "$out/data_cells.txt" | sort -u | wc -l) cells of the clock networks are not clock cells, such as $(head -n 1 "$out/data_cells.txt" | cut -d' ' -f5-)" >> "$out/clock_tree.txt"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "CLOCK PASS" >> "$out/clock_tree.txt"
fi
cat "$out/clock_tree.txt"
exit $status
