#!/bin/sh
# usage: release_seeds.sh [--fault] ENGINE_DIR LOG_DIR "SEEDS AT DEPTH 1" "SEEDS AT DEPTH 2"
# With --fault the engine carries a planted fault, and the run passes only if some seed fails.
set -u

fault=0
if [ "$1" = --fault ]; then
  fault=1
  shift
fi
engines=$1
logs=$2
mkdir -p "$logs"

total=0
failed=0
for depth in 1 2; do
  if [ "$depth" = 1 ]; then seeds=$3; else seeds=$4; fi
  bench=$engines/lazy$depth/engine_tb
  [ -x "$bench" ] || { echo "release_seeds: no bench $bench"; exit 1; }

  failing=""
  count=0
  for seed in $seeds; do
    log=$logs/lazy${depth}_seed$seed.log
    timeout 600 "$bench" --check --seed "$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    status=$?
    count=$((count + 1))
    if [ "$status" -eq 124 ]; then
      failing="$failing $seed(time-out)"
    elif [ "$status" -ne 0 ]; then
      failing="$failing $seed"
    fi
  done

  misses=$(echo $failing | wc -w)
  total=$((total + count))
  failed=$((failed + misses))
  echo "lazy depth $depth: $count seeds, $misses failed${failing:+:$failing}"
done

if [ "$fault" = 1 ]; then
  [ "$failed" -gt 0 ] || { echo "release_seeds: the planted fault passed all $total seeds"; exit 1; }
  echo "release_seeds: the planted fault was caught on $failed of $total seeds"
  exit 0
fi
[ "$failed" -eq 0 ] || { echo "release_seeds: $failed of $total seeds failed (logs in $logs)"; exit 1; }
echo "release_seeds: all $total seeds passed"
