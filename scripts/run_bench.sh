#!/usr/bin/env bash
# Build and run the Barite-ME testbench

set -euo pipefail
cd "$(dirname "$0")/.."

tests_all="workload edges strips rows errors reset_main reset_ring bist ring protocol headers backward framing boundaries"
build=${BENCH_BUILD:-build/bench}
period=${BENCH_PERIOD:-0.8889}
extra=${BENCH_ARGS:-}

if [ "${1:-}" = "-h" ]; then
  echo "usage: scripts/run_bench.sh [all | TEST ...]  (tests: $tests_all)"
  echo "environment: BENCH_DESIGN (design files), BENCH_BUILD (build folder), BENCH_ARGS (plusargs), BENCH_PERIOD (clk period in ns)"
  exit 0
fi

if [ $# -eq 0 ] || [ "$1" = "all" ]; then
  tests=$tests_all
else
  tests="$*"
fi

if [ -n "${BENCH_DESIGN:-}" ]; then
  design=$BENCH_DESIGN
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  design="$rtl $(ls tb/models/*.v)"
fi

# Build
mkdir -p "$build"
echo "bench: building with Verilator in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module barite_me_tb -Mdir "$build/obj" \
  tb/barite_me_tb.sv $design > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
}
echo "bench: build done"

# Run each test
failures=0
summary=""
for test in $tests; do
  log="$build/$test.log"
  echo "bench: running $test"
  start=$(date +%s%N)
  set +e
  "$build/obj/Vbarite_me_tb" +verilator+seed+1 +test="$test" $extra +period_ns="$period" > "$log" 2>&1
  code=$?
  set -e
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Skip the report that Verilator prints after $finish
  last=$(grep -v -e "^- " -e "^FIGURE " -e "^\s*$" "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
    grep -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log" | head -n 5 || true
  fi
  grep -e "^FIGURE" "$log" || true
  grep -e "^summary" "$log" || true
  summary+=$(printf "%-12s %-5s %7d ms" "$test" "$verdict" "$milliseconds")$'\n'
done

echo "bench: results"
printf "%s" "$summary"
if [ "$failures" -ne 0 ]; then
  echo "bench: $failures test(s) failed"
  exit 1
fi
echo "bench: all tests passed"
