#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_FILES:-$(ls rtl/*.sv)}
build=${LANES_BUILD:-build/lanes}
bench_files=${BENCH_FILES:-$(cat tb/bench.f)}
cases=${LANES_CASES:-tests/cases}
runs=(alphabets clean)
# tb/crc_revision.vh selects the format revision, which reads its own cases and adds every_lane
if [[ $bench_files == *crc_revision.vh* ]]; then
  cases=${LANES_CASES:-tests/cases/crc}
  runs+=(every_lane)
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p $build/models

# The macro model prints every access; a copy with VERBOSE at 0 keeps the logs small
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

passed=0
failed=0
for lanes in 3 5; do
  folder=$build/lanes$lanes
  mkdir -p $folder

  # BUILD
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_LANES=$lanes --x-initial unique --x-assign unique \
      --top-module mianus_rans_tb --Mdir $folder/obj -o bench \
      $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
      $rtl $bench_files > $folder/build.log 2>&1; then
    grep -m 5 '%Error' $folder/build.log || tail -5 $folder/build.log
    echo "FAIL  lanes$lanes  bench did not build, see $folder/build.log"
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  # RUNS
  # The clean case goes through both_resets, the run that the four-lane bench gives it
  for run in "${runs[@]}"; do
    case $run in
      alphabets)  test=alphabets ;;
      clean)      test=both_resets ;;
      every_lane) test=alphabets ;;
    esac
    log=$folder/run.$run.log
    start=$(date +%s%N)
    set +e
    $folder/obj/bench +verilator+seed+1 +test=$test +case=$run.lanes$lanes +clean=clean.lanes$lanes \
      +cases=$cases +period_ns=12.0 > $log 2>&1
    status=$?
    set -e
    seconds=$(awk "BEGIN { print ($(date +%s%N) - $start) / 1e9 }")
    last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' $log | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $log; then
      passed=$((passed + 1))
      printf 'PASS  lanes%s  %-10s %6.1f s\n' "$lanes" "$run" "$seconds"
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 -e '^ERROR' -e '%Error' -e '%Fatal' $log || echo "$last")
      printf 'FAIL  lanes%s  %-10s %6.1f s  %s\n' "$lanes" "$run" "$seconds" "${reason:0:200}"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
