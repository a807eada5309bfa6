#!/usr/bin/env bash
# Both levels to GDS, then the sign-off command on each and the project's
# own scripts. Every step runs even when an earlier one fails, and the
# verdicts are printed together at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}

# SIGNOFF_RECORD=1 renews runs/signoff.csv, after a change that moves the figures
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
out=build/signoff-run
mkdir -p "$out"
rm -f "$out"/*.result

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" > "$out/$name.result"
  else
    echo "FAIL $name" > "$out/$name.result"
  fi
  tail -n 4 "$out/$name.log" | sed "s/^/  /"
}

# Layout
step layout_fsc_seq make final-seq views-seq-final
step layout_fsc_cluster make final-cluster

# Sign-off command, partition first, since the top's levels check reads its run
step signoff_fsc_seq signoff run signoff/fsc_seq.toml --out build/signoff/fsc_seq -j "$cores" "${record[@]}"
step signoff_fsc_cluster signoff run signoff/fsc_cluster.toml --out build/signoff/fsc_cluster -j "$cores" "${record[@]}"

# Project scripts
step scan_shift make scan-shift
step xstate make xstate
step flat_timing make flat-timing
step clock_tree make clock-tree
step ir_drop make ir-drop

echo
grep -h '^SIGNOFF ' "$out"/signoff_*.log
cat "$out"/*.result
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "signoff: $(cat "$out"/*.result | grep -c '^PASS') passed, $failed failed"
[ "$failed" -eq 0 ]
