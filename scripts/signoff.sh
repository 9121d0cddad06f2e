#!/usr/bin/env bash
# every level from its sources to GDS, the sign-off command on each, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

log=${BUILD:-build}/signoff_logs
mkdir -p "$log"
passed=0
failed=0
listed=0
failures=()
begin=$SECONDS

# an own check whose name stands as a key in the pending list is a listed miss
is_listed() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

verdict() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "OPEN  $name ($seconds s), listed in signoff/pending"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s)"
    tail -20 "$log/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$log/$name.log" 2>&1
  verdict "$name" $? $((SECONDS - start))
}

# a step in the background, waited for by name
declare -A started pids
background() {
  local name=$1
  shift
  started[$name]=$SECONDS
  ( "$@" > "$log/$name.log" 2>&1 ) &
  pids[$name]=$!
}

finish() {
  local name=$1
  wait "${pids[$name]}"
  verdict "$name" $? $((SECONDS - ${started[$name]}))
}

# The partition is built first, since the top reads its views and its GDS. Its sign-off runs beside the
# top's layout, and the top's sign-off waits for it, because the top's levels check reads that run.
step build-port make port-gds port-views
background signoff-port "${SIGNOFF:-signoff}" run signoff/bwr_port.toml -j "${PORT_SIGNOFF_CORES:-6}" --record
step build-top make top-gds top-route-report
# the upper-layer DRC of the whole top takes the GDS just built, without make's stage checks
background drc-upper make top-drc-upper-run

# own checks that read only the layouts run beside the partition's sign-off
step scan-port make scan-port
step scan-port-fails-on-bad-input make scan-port-bad
step scan-top make scan-top
step scan-top-fails-on-bad-input make scan-top-bad
step four-state make four-state
step four-state-fails-on-bad-input make four-state-bad
step flat-timing make flat-timing
step flat-timing-fails-on-bad-input make flat-timing-bad
step abutment-fails-on-bad-input make check-abutment-bad
step drc-upper-fails-on-bad-input make top-drc-upper-bad

finish signoff-port
grep -E '^SIGNOFF' "$log/signoff-port.log"

# the abutment check reads the partition's port buffers from its sign-off run
step abutment make check-abutment
step signoff-top "${SIGNOFF:-signoff}" run signoff/bwr_top.toml -j "${TOP_SIGNOFF_CORES:-10}" --record
grep -E '^SIGNOFF' "$log/signoff-top.log"
finish drc-upper

# the drop at the partitions' pins under sign-off's loads, then every target
step top-ir make top-ir
step targets make check-targets
step targets-fail-on-bad-input make check-targets-bad

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
  echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed, $((SECONDS - begin)) s in all"
[ "$failed" -eq 0 ]
