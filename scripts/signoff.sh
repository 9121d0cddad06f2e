#!/usr/bin/env bash
# every level of both revisions from its sources to GDS, the sign-off command on each, then the project's
# own checks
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

# Core counts are pinned so that the runs that overlap take about the machine's 15 cores: the partition's
# sign-off (5) and the ECO partition's (5) with the upper-layer DRC (3) and the make steps in the
# foreground (4), then the top's sign-off (8) beside the ECO top's (7). A sign-off run is busy on all its
# cores only in its first half, so the early overlap is taken as it comes.
signoff=${SIGNOFF:-signoff}
threads=${CHECK_THREADS:-4}

# REVISIONS=base leaves the ECO revision out, for a run that must end sooner, and REVISIONS=eco builds
# the base layouts that the ECO starts from but runs the checks of the ECO revision alone
revisions=${REVISIONS:-base eco}
eco() {
  [[ " $revisions " == *" eco "* ]]
}
base() {
  [[ " $revisions " == *" base "* ]]
}

# The partition is built first, since the top reads its views and its GDS. Its sign-off runs beside the
# top's layout, and the top's sign-off waits for it, because the top's levels check reads that run.
step build-port make port-gds port-views
if base; then
  background signoff-port "$signoff" run signoff/bwr_port.toml -j "${PORT_SIGNOFF_CORES:-5}" --record
fi
step build-top make top-gds top-route-report
# the upper-layer DRC of the whole top takes the GDS just built, without make's stage checks
if base; then
  background drc-upper make TOP_DRC_THREADS=3 top-drc-upper-run
fi

# the ECO revision, edited into the routed partition and placed in the base top
if eco; then
  step build-eco make THREADS="$threads" port-eco port-eco-views port-eco-gds top-eco-gds top-eco-report
  step equiv-port-eco make THREADS="$threads" equiv-port-eco
  # the ECO partition's run reads only its own layout and the base database, so it starts here
  background signoff-port-eco "$signoff" run signoff/bwr_port_eco.toml -j "${PORT_ECO_SIGNOFF_CORES:-5}" --record
fi

# own checks that read only the layouts run beside the partition's sign-off
if base; then
  step scan-port make THREADS="$threads" scan-port
  step scan-port-fails-on-bad-input make THREADS="$threads" scan-port-bad
  step scan-top make THREADS="$threads" scan-top
  step scan-top-fails-on-bad-input make THREADS="$threads" scan-top-bad
  step four-state make THREADS="$threads" four-state
  step four-state-fails-on-bad-input make THREADS="$threads" four-state-bad
  step flat-timing make THREADS="$threads" flat-timing
  step flat-timing-fails-on-bad-input make THREADS="$threads" flat-timing-bad
  step abutment-fails-on-bad-input make check-abutment-bad
  step drc-upper-fails-on-bad-input make top-drc-upper-bad
fi
if eco; then
  step scan-port-eco make ECO_CHECKS_THREADS="$threads" eco-scan-port
  step scan-top-eco make ECO_CHECKS_THREADS="$threads" eco-scan-top
  step four-state-eco make ECO_CHECKS_THREADS="$threads" eco-four-state
  step flat-timing-eco make ECO_CHECKS_THREADS="$threads" eco-flat-timing
  step top-frozen-eco make eco-top-frozen
  step top-frozen-eco-fails-on-bad-input make eco-top-frozen-bad
fi

if base; then
  finish signoff-port
  grep -E '^SIGNOFF' "$log/signoff-port.log"

  # the abutment check reads the partition's port buffers from its sign-off run
  step abutment make check-abutment
  background signoff-top "$signoff" run signoff/bwr_top.toml -j "${TOP_SIGNOFF_CORES:-8}" --record
fi

# The ECO top's sign-off reads the ECO partition's run, as the base top's reads the base one, and runs
# beside the base top's.
if eco; then
  finish signoff-port-eco
  grep -E '^SIGNOFF' "$log/signoff-port-eco.log"
  step abutment-eco make eco-abutment
  background signoff-top-eco "$signoff" run signoff/bwr_top_eco.toml -j "${TOP_ECO_SIGNOFF_CORES:-7}" --record
fi
if base; then
  finish drc-upper
  finish signoff-top
  grep -E '^SIGNOFF' "$log/signoff-top.log"

  # the drop at the partitions' pins under sign-off's loads, then every target
  step top-ir make top-ir
  step targets make check-targets
  step targets-fail-on-bad-input make check-targets-bad
fi

if eco; then
  finish signoff-top-eco
  grep -E '^SIGNOFF' "$log/signoff-top-eco.log"
  step top-ir-eco make top-eco-ir
  step targets-eco make eco-targets
fi

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
if [ "$listed" -gt 0 ]; then
  echo "$listed listed misses, see signoff/pending"
fi
elapsed=$((SECONDS - begin))
echo "$passed passed, $failed failed, wall time $((elapsed / 3600)) h $((elapsed / 60 % 60)) min ($elapsed s)"
[ "$failed" -eq 0 ]
