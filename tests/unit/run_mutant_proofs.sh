#!/usr/bin/env bash
# Proofs that the surviving mutants 19, 90, 95, 97 and 108 equal the design at their unit's
# outputs, each with its bad input, which must fail. A proof that ends without an answer fails.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/mutant_proofs
proofs="reduce_tag project_mode_data normalizer_valid normalizer_top_index normalizer_floor"

command -v sby > /dev/null || { echo "mutant proofs: FAIL, no sby"; exit 1; }
mkdir -p "$out"
cd "$root/tests/unit/mutants" || exit 1

status=0
for proof in $proofs; do
  began=$(date +%s)
  timeout 1800 sby -f --prefix "$out/$proof" "$proof.sby" > "$out/$proof.log" 2>&1
  seconds=$(($(date +%s) - began))
  for task in proof bad_input; do
    result=$(grep -h -o 'DONE ([A-Z]*' "$out/${proof}_$task/logfile.txt" 2>/dev/null | tail -n 1 | cut -c7-)
    case "$task:$result" in
      proof:PASS | bad_input:FAIL)
        echo "$proof $task: $result as expected" ;;
      *)
        echo "$proof $task: FAIL, ${result:-no answer} (see $out/$proof.log)"
        status=1 ;;
    esac
  done
  echo "$proof: $seconds s"
done
exit $status
