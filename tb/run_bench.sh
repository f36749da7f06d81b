#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "${1:-}" = "--four-state" ]; then
  shift
  exec tools/fourstate_bench.sh "$@"
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload alphabets segments intervals malformed backpressure core_reset parser_reset both_resets)
fi
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
build=${BENCH_BUILD:-build/tb}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p $build/models

# The macro model prints every access; a copy with VERBOSE at 0 keeps the logs small
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module mianus_rans_tb --Mdir $build/obj -o bench \
    $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    $rtl ${BENCH_FILES:-$(cat tb/bench.f)} > $build/build.log 2>&1; then
  grep -m 5 '%Error' $build/build.log || tail -5 $build/build.log
  echo "bench did not build, see $build/build.log"
  exit 1
fi

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$build/run.$run.log
  start=$(date +%s%N)
  set +e
  $build/obj/bench +verilator+seed+1 +test=$run +period_ns=12.0 > $log 2>&1
  status=$?
  set -e
  seconds=$(awk "BEGIN { print ($(date +%s%N) - $start) / 1e9 }")
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' $log | tail -1)
  figures=$(grep '^FIGURE ' $log | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log; then
    passed=$((passed + 1))
    printf 'PASS  %-13s %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $log || echo "$last")
    printf 'FAIL  %-13s %6.1f s  %s\n' "$run" "$seconds" "${reason:0:200}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
