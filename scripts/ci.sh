#!/usr/bin/env bash
# Landing checks in two lanes that run side by side: the sign-off command's
# function checks at both levels, and the flow up to early sign-off.
# Each check prints one line, then the tally.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

check() {
  local name=$1
  shift
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name" > "build/ci/$name.result"
  else
    echo "FAIL $name" > "build/ci/$name.result"
  fi
  cat "build/ci/$name.result"
  tail -n 12 "build/ci/$name.log" | sed "s/^/  $name: /"
}

function_lane() {
  check lock signoff lock
  check function_fsc_seq signoff run signoff/fsc_seq.toml --only lock,design,bench,mutants --out build/signoff/fsc_seq.ci -j 6
  check function_fsc_cluster signoff run signoff/fsc_cluster.toml --only lock,design,bench,mutants,coverage --out build/signoff/fsc_cluster.ci -j 6
  check xstate make xstate
  check xstate_fault make xstate-fault
}

flow_lane() {
  check flow_fsc_seq make global-place-seq FLOW_CORES=8
  check floorplan_check make check-floorplan
  check floorplan_check_fault make check-floorplan-fault
  check early_fsc_seq signoff run signoff/fsc_seq.toml --early build/fsc_seq/results/3_3_place_gp.odb --out build/signoff/fsc_seq.early -j 8
  check abstract_fsc_seq make abstract-seq FLOW_CORES=8
  check synth_fsc_cluster make synth-cluster FLOW_CORES=8
  check early_fsc_cluster signoff run signoff/fsc_cluster.toml --early build/fsc_cluster/results/1_synth.v -D partition_views=build/fsc_seq/views --out build/signoff/fsc_cluster.early -j 8
}

function_lane &
function_pid=$!
flow_lane &
flow_pid=$!
wait $function_pid
wait $flow_pid

passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
