#!/bin/sh
# builds the scheduler's unit testbench at 8 and 4 banks and runs every case with a few seeds (SCHED_BUILD sets the build folder)
cd "$(dirname "$0")/../../.."
passed=0
failed=0
for banks in 8 4; do
  out=${SCHED_BUILD:-build/sched}/obj$banks
  mkdir -p "$out"
  if ! sh tb/unit/sched/build.sh "$banks" "$out" > "$out/build.log" 2>&1; then
    echo "build of $banks banks failed, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi
  for test in random burst rescue stall playout direct gaps step; do
    for seed in 1 2 3; do
      log="$out/$test.$seed.log"
      timeout 300 "$out/sim" +test=$test +seed=$seed > "$log" 2>&1
      if [ $? -eq 0 ] && tail -n 20 "$log" | grep -q '^BENCH PASS$' && ! grep -q '^BENCH FAIL' "$log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "failed: banks $banks test $test seed $seed, see $log"
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
