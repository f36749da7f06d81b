#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "${1:-}" = "--four-state" ]; then
  shift
  exec tools/fourstate_bench.sh "$@"
fi

bench_files=${BENCH_FILES:-$(cat tb/bench.f)}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload alphabets segments intervals malformed backpressure core_reset parser_reset both_resets
        cut_order cut_order_lanes5 core_reset_stream core_reset_stream_10ns)
  # tb/crc_revision.vh selects the format revision, which has three runs of its own
  if [[ $bench_files == *crc_revision.vh* ]]; then
    runs+=(checks trailer_backpressure trailer_resets)
  fi
fi
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
build=${BENCH_BUILD:-build/tb}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p $build/models

# The macro model prints every access; a copy with VERBOSE at 0 keeps the logs small
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# BUILD
# A run named NAME_lanes5 runs NAME on a bench and design of five lanes, built beside the first
build_bench() {
  local folder=$1
  shift
  mkdir -p $folder
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= "$@" --x-initial unique --x-assign unique \
      --top-module mianus_rans_tb --Mdir $folder/obj -o bench \
      $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
      $rtl $bench_files > $folder/build.log 2>&1; then
    grep -m 5 '%Error' $folder/build.log || tail -5 $folder/build.log
    echo "bench did not build, see $folder/build.log"
    exit 1
  fi
}

build_bench $build
if [[ " ${runs[*]}" == *_lanes5* ]]; then
  build_bench $build/lanes5 -DBENCH_LANES=5
fi

# RUNS
passed=0
failed=0
# A run named NAME_10ns runs NAME with core_clk at 10.0 ns
for run in "${runs[@]}"; do
  test=$run
  bench=$build/obj/bench
  period=12.0
  cases=()
  if [[ $test == *_10ns ]]; then
    test=${test%_10ns}
    period=10.0
  fi
  if [[ $test == *_lanes5 ]]; then
    test=${test%_lanes5}
    bench=$build/lanes5/obj/bench
    cases=(+case=$test.lanes5 +clean=clean.lanes5)
  fi
  log=$build/run.$run.log
  start=$(date +%s%N)
  set +e
  $bench +verilator+seed+1 +test=$test +period_ns=$period "${cases[@]}" > $log 2>&1
  status=$?
  set -e
  seconds=$(awk "BEGIN { print ($(date +%s%N) - $start) / 1e9 }")
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' $log | tail -1)
  figures=$(grep '^FIGURE ' $log | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log; then
    passed=$((passed + 1))
    printf 'PASS  %-20s %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $log || echo "$last")
    printf 'FAIL  %-20s %6.1f s  %s\n' "$run" "$seconds" "${reason:0:200}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
