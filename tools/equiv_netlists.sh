#!/usr/bin/env bash
# Equivalence of two gate netlists by eqcheck: equiv_netlists.sh GOLDEN CANDIDATE OUT_DIR
# Used for revision A1's layout netlist against A0's synthesized netlist with A1's changes. The
# scan outputs leave both netlists and scan_en is held at 0, as in equiv.sh.
set -u
source "$(dirname "$0")/equiv_lib.sh"
golden=${1:-}
candidate=${2:-}
out=${3:-}

[ -n "$out" ] || fail "usage: equiv_netlists.sh GOLDEN CANDIDATE OUT_DIR"
need eqcheck python3 perl

prepare_work "$out"
copy_job equiv_netlists.yaml
without_scan_out "$golden" "$inputs/golden.v"
without_scan_out "$candidate" "$inputs/netlist.v"
run_job
