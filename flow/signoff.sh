#!/usr/bin/env bash
# Rebuilds every level to GDS and signs each off, then runs the project's own checks, by
# `make signoff`. Independent steps run side by side, each with its thread count pinned, so
# that the machine's 15 cores are used and not oversubscribed; every step prints its start, end
# and thread count. Every step runs whose inputs were built, and the script fails at the end if
# any step failed or could not run.
set -uo pipefail

log=build/signoff/make_signoff
mkdir -p "$log"
failed=()
declare -A pid=() threads=()

stamp() {
  date -u +%FT%TZ
}

# start NAME THREADS COMMAND...: runs COMMAND in the background, its output in NAME's log.
start() {
  local name=$1 count=$2
  shift 2
  echo "== $name: start $(stamp), $count threads: $*"
  "$@" > "$log/$name.log" 2>&1 &
  pid[$name]=$!
  threads[$name]=$count
}

# await NAME...: waits for each named step and records its verdict. It returns non-zero if any
# of them failed, so that the steps that need their results are not started.
await() {
  local name status=0
  for name in "$@"; do
    if wait "${pid[$name]}"; then
      echo "PASS $name, end $(stamp), ${threads[$name]} threads"
    else
      failed+=("$name")
      status=1
      echo "FAIL $name, end $(stamp), ${threads[$name]} threads (see $log/$name.log)"
      tail -n 20 "$log/$name.log"
    fi
  done
  return $status
}

# step NAME THREADS COMMAND...: runs COMMAND in the foreground.
step() {
  start "$@"
  await "$1"
}

# skip NAME REASON: a step that cannot run because a step before it failed is a failure.
skip() {
  failed+=("$1")
  echo "FAIL $1, not run: $2"
}

# PARTITIONS TO THEIR ABSTRACTS
# The top's synthesis reads the partitions' placed abstracts.
start abstract_cipher_lane 4 make abstract-cipher_lane
start abstract_ghash_unit 4 make abstract-ghash_unit
await abstract_cipher_lane abstract_ghash_unit
abstracts=$?

# PARTITIONS TO GDS, TOP TO ITS PLACEMENT
# The partitions route on four threads each. The top's synthesis and placement (eight threads
# in its placement steps) run beside them; for the half hour of its placement the machine runs
# 16 threads on 15 cores.
start build_cipher_lane 4 make final-cipher_lane views-cipher_lane
start build_ghash_unit 4 make final-ghash_unit views-ghash_unit
if [ $abstracts = 0 ]; then
  start place_biotite_ide 8 make place-biotite_ide
fi

# GHASH finishes first; its sign-off runs on three threads beside the lane's route.
await build_ghash_unit && start signoff_ghash_unit 3 \
  signoff run signoff/ghash_unit.toml -j 3 --record --out build/signoff/ghash_unit
await build_cipher_lane
lane=$?
top_placed=1
if [ $abstracts = 0 ]; then
  await place_biotite_ide && top_placed=0
fi

# TOP TO GDS
# The top's tree, global route and detailed route follow the lane's views. The detailed route
# runs on 14 threads (flow/biotite_ide/rules.mk), so the lane's sign-off waits for it.
if [ $lane = 0 ] && [ $top_placed = 0 ]; then
  step build_biotite_ide_route 14 make fill-biotite_ide
else
  skip build_biotite_ide_route "a partition or the top's placement failed"
fi
if [ $lane = 0 ]; then
  start signoff_cipher_lane 3 \
    signoff run signoff/cipher_lane.toml -j 3 --record --out build/signoff/cipher_lane
fi

# The top's final steps and its timing ECO, whose layout is the one delivered (eight threads).
if [ $lane = 0 ] && [ $top_placed = 0 ]; then
  step build_biotite_ide 8 make eco-biotite_ide
  top=$?
else
  skip build_biotite_ide "the top's route could not run"
  top=1
fi

# ECO REVISION NORTH BESIDE THE TOP'S SIGN-OFF
# North's route takes eight threads and the top's sign-off six.
if [ $top = 0 ]; then
  start build_north 8 make north-biotite_ide
  start signoff_biotite_ide 6 \
    signoff run signoff/biotite_ide.toml -j 6 --record --out build/signoff/biotite_ide
  await build_north
  north=$?
else
  skip build_north "the top's ECO layout was not built"
  skip signoff_biotite_ide "the top's ECO layout was not built"
  north=1
fi
if [ $north = 0 ]; then
  start signoff_biotite_ide_north 6 signoff run signoff/biotite_ide_north.toml -j 6 --record \
    --out build/signoff/biotite_ide_north
else
  skip signoff_biotite_ide_north "north was not built"
fi

# OWN CHECKS
# Those on layouts read the final layouts of every level. Flat timing runs its six timing runs
# two at a time, four threads each.
for name in signoff_ghash_unit signoff_cipher_lane signoff_biotite_ide; do
  [ -n "${pid[$name]:-}" ] && await "$name"
done
step sources 1 make sources-check
step sources_bad 1 make sources-check-bad
step fourstate 1 make fourstate-sim
step fourstate_bad 1 make fourstate-sim-bad
step throughput 4 make throughput-checks
if [ $top = 0 ]; then
  step final_checks 1 make final-checks
  step final_checks_bad 1 make final-check-bad
  step flat_timing 8 make -j 2 flat-timing
  step flat_timing_bad 4 make flat-timing-bad
  step scan 1 make scan-sim SCAN_STAGE=6_final
  step scan_bad 1 make scan-sim-bad SCAN_STAGE=6_final
  step handoff 1 make handoff-biotite_ide
else
  for name in final_checks final_checks_bad flat_timing flat_timing_bad scan scan_bad handoff; do
    skip $name "the top's ECO layout was not built"
  done
fi
step handoff_bad 1 make handoff-check-bad

# The revision's count and IR split read its sign-off run, so they wait for it.
if [ $north = 0 ]; then
  await signoff_biotite_ide_north
  step final_checks_north 1 make final-checks-north
  step final_checks_north_bad 1 make final-check-bad-north
  step flat_timing_north 8 make -j 2 flat-timing-north
  step flat_timing_north_bad 4 make flat-timing-bad-north
  step scan_north 1 make scan-sim SCAN_STAGE=6_final TOP_VARIANT=north
  step north_count 1 make north-count
  step north_count_bad 1 make north-count-bad
  step handoff_north 1 make handoff-biotite_ide-north
else
  for name in final_checks_north final_checks_north_bad flat_timing_north flat_timing_north_bad \
    scan_north north_count north_count_bad handoff_north; do
    skip $name "north was not built"
  done
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "make signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "make signoff: every step passed"
