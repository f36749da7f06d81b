#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-segments}
shift || true
build=${BENCH_BUILD:-build/tb}/fourstate
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p $build

# The macro model prints every access; a copy with VERBOSE at 0 keeps the log small
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > $build/sky130_sram_2kbyte_1rw1r_32x512_8.v

{
  echo "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  ls ${RTL_FILES:-rtl/*.sv}
  if [ -n "${BENCH_FILES:-}" ]; then ls $BENCH_FILES; else cat tb/bench.f; fi
} > $build/files.f

set +e
poppy sim -f $build/files.f --top mianus_rans_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
  --threads 4 --build-threads 4 --seed 1 "$@" +test=$run +period_ns=${CORE_PERIOD:-12.0} > $build/run.$run.log 2> $build/run.$run.err
status=$?
set -e

last=$(grep -v -e '^FIGURE ' -e '^\s*$' $build/run.$run.log | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "PASS  $run (four-state), see $build/run.$run.log"
else
  grep -h -m 3 -e '^ERROR' -e 'rror' $build/run.$run.log $build/run.$run.err || tail -3 $build/run.$run.log
  echo "FAIL  $run (four-state, exit $status), see $build/run.$run.log"
  exit 1
fi
