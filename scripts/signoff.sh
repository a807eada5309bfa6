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

# SIGNOFF_RELEASE=1 adds a run by the release bars after each level's own,
# in build/signoff/LEVEL.release. The command compares a release with the
# record and takes no --record in the same run.
release=${SIGNOFF_RELEASE:-0}
seq_cores=${SIGNOFF_SEQ_CORES:-3}

# The sign-off command on one level, then its release run if asked for
sign() {
  local level=$1 level_cores=$2
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$level_cores" "${record[@]}"
  local status=$?
  if [ "$release" = 1 ]; then
    signoff run "signoff/$level.toml" --release --out "build/signoff/$level.release" -j "$level_cores"
    status=$?
  fi
  return $status
}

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

# Partition layout, then its sign-off beside the top's layout, which reads
# only the partition's final views and GDS. The top's levels check reads
# the partition's run, so the top's sign-off waits for it.
step layout_fsc_seq make final-seq views-seq-final
step signoff_fsc_seq sign fsc_seq "$seq_cores" &
seq_signoff=$!
step layout_fsc_cluster make final-cluster
wait "$seq_signoff"
step signoff_fsc_cluster sign fsc_cluster "$cores"

# Project scripts
step scan_shift make scan-shift
step xstate make xstate
step flat_timing make flat-timing
step clock_tree make clock-tree
step ir_drop make ir-drop
step slvt_share make slvt-share

echo
grep -h '^SIGNOFF ' "$out"/signoff_*.log
cat "$out"/*.result
failed=$(cat "$out"/*.result | grep -c '^FAIL')
echo "signoff: $(cat "$out"/*.result | grep -c '^PASS') passed, $failed failed"
[ "$failed" -eq 0 ]
