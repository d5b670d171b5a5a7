#!/bin/bash
# Measures how long a config flit waits behind a KEY_INSTALL that starts a preparation. The
# follower starts only when the preparation's three jobs have left the scheduler, and those
# jobs wait in the job generator behind urgent data jobs. The figure is the gap from the
# install's response to the follower's response. It is taken on an idle block, inside the
# sustained long-batch loads, with two batches back to back and in random traffic, with the
# install at a range of offsets from a batch descriptor. The 1-flit stream of the sign-off
# bench's install_stream run gives the throughput cost of a STATUS right behind the install.
#
# Usage: run.sh REPOSITORY [WORK_FOLDER]
set -euo pipefail

repository=$(cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
work=${2:-${TMPDIR:-/tmp}/config_wait}
jobs=${JOBS:-4}
mkdir -p "$work/logs"

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --assert -O1 -j "$jobs" --Mdir "$work/obj" \
  --top-module config_wait_tb -o driver -I"$repository/tb" -I"$repository/rtl" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$repository"/rtl/models/*.sv "$repository"/rtl/*.sv \
  "$repository/tb/ide_reference_pkg.sv" "$repository/tb/ide_scoreboard_pkg.sv" \
  "$repository/tb/ide_stimulus_pkg.sv" "$here/config_wait_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; exit 1; }

# RUNS
# One simulation for each row, at most $jobs at a time.
{
  echo "reference +test=reference"
  for follower in status install seed length; do
    for epoch in 16 64; do
      for batch in 1 16 32 48 56 63 64; do
        echo "idle_b${batch}_e${epoch}_$follower +test=idle +batch_flits=$batch +epoch=$epoch +follower=$follower"
        for lds in 2 16; do
          echo "loaded_b${batch}_e${epoch}_n${lds}_$follower +test=loaded +batch_flits=$batch +epoch=$epoch +lds=$lds +follower=$follower"
        done
      done
    done
  done
  for first in 1 4 8 9 10 11 12 16 32 64; do
    for second in 16 48 60 64; do
      for epoch in 16 64; do
        echo "two_b${first}_b${second}_e$epoch +test=two_batches +first_flits=$first +second_flits=$second +epoch=$epoch"
      done
    done
  done
  for position in 4 8 12; do
    echo "two_b10_p${position}_b64_e16 +test=two_batches +first_flits=10 +first_position=$position +second_flits=64 +epoch=16"
  done
  for follower in install seed length; do
    echo "two_b10_b64_e16_$follower +test=two_batches +first_flits=10 +second_flits=64 +epoch=16 +follower=$follower"
  done
  for seed in 1 2 3 4; do
    echo "random_$seed +test=random +events=3000 +seed=$seed"
  done
  for after in 100 200 300 301 302 303 304 305 306 307 308 309 310 311 312 313 314 315 450 599 900 1500 2500; do
    for follower in none status install; do
      echo "stream_${after}_$follower +test=stream +install_after=$after +follower=$follower"
    done
  done
} > "$work/runs.txt"

cd "$work"
xargs -P "$jobs" -L 1 sh -c 'name=$0; ./obj/driver +verilator+seed+1 "$@" > "logs/$name.log" 2>&1 || true' < runs.txt

# CHECKS
failed=0
while read -r name _; do
  if ! grep -q '^DRIVER PASS' "logs/$name.log"; then
    echo "FAILED: $name"
    grep -E 'BENCH FAIL|Assertion|%Error' "logs/$name.log" | head -n 5
    failed=1
  fi
done < runs.txt

# TABLES
grep -h '^REFERENCE' logs/reference.log | grep -v 'offset='

grep -h '^CASE' logs/idle_*.log logs/loaded_*.log logs/two_*.log logs/random_*.log > cases.txt
echo
echo "Gap from the install's response to the follower's response, cycles, over offsets and followers"
awk '
  { delete v
    for (i = 2; i <= NF; i++) { split($i, f, "="); v[f[1]] = f[2] }
    if (v["style"] == "random") key = "random"
    else if (v["style"] == "two_batches")
      key = sprintf("two     b%-2s p%-2s then b%-2s e%-2s %s", v["batch"], v["first_position"], v["second"],
                    v["second_epoch"], v["follower"] == "status" ? "" : v["follower"])
    else key = sprintf("%-7s b%-2s e%-2s n%-2s", v["style"], v["batch"], v["epoch"], v["lds"])
    gap = v["gap"] + 0
    if (!(key in worst) || gap > worst[key]) { worst[key] = gap; at[key] = v["arrival"]; own[key] = v["follower_wait"] }
    if (!(key in least) || gap < least[key]) least[key] = gap
    if (!(key in data) || v["data_worst"] + 0 > data[key]) data[key] = v["data_worst"] + 0
    count[key]++
    if (!(v["follower"] in by_follower) || gap > by_follower[v["follower"]]) by_follower[v["follower"]] = gap }
  END {
    printf "%-36s %6s %5s %5s %8s %9s %6s\n", "case", "cases", "least", "worst", "arrival", "follower", "data"
    for (key in worst) printf "%-36s %6d %5d %5d %8d %9d %6d\n", key, count[key], least[key], worst[key], at[key], own[key], data[key] | "sort"
    close("sort")
    printf "\nWorst gap by follower:"
    for (name in by_follower) printf " %s %d", name, by_follower[name]
    printf "\n"
  }' cases.txt

echo
echo "Worst case"
awk '{ for (i = 2; i <= NF; i++) { split($i, f, "="); if (f[1] == "gap" && f[2] + 0 > best) { best = f[2] + 0; line = $0 } } }
  END { print line }' cases.txt

echo
echo "Distribution of the gap (cycles:cases)"
awk '{ for (i = 2; i <= NF; i++) { split($i, f, "="); if (f[1] == "gap") n[f[2] + 0]++ } }
  END { for (g in n) printf "%d %d\n", g, n[g] }' cases.txt | sort -n | awk '{ printf "%s:%s ", $1, $2 } END { print "" }'

echo
echo "1-flit stream, 3,000 batches on 15 LDs"
grep -h '^STREAM' logs/stream_*.log | sed 's/^STREAM //' | sort -t= -k2,2n | column -t
exit $failed
