#!/bin/bash
# Usage: scripts/sram_clock_bench.sh [--gate-open] PERIOD_NS
set -euo pipefail
cd "$(dirname "$0")/.."

gate_open=0
if [ "${1:-}" = "--gate-open" ]; then
  gate_open=1
  shift
fi
period=${1:?period in ns}
rtl=${RTL_FILES:-$(ls rtl/*.sv)}
build=${SRAM_CLOCK_BUILD:-build/sram_clock}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
rm -rf $build
mkdir -p $build/models $build/rtl
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$sram" > $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# A copy of the RTL whose SRAM clock gates are held open, on which the check must fail
sources=()
for file in $rtl; do
  if [ $gate_open = 1 ] && [ "$(basename $file)" = sram_bank.sv ]; then
    sed 's/assign clock_enable = .*/assign clock_enable = 1'"'"'b1;/' $file > $build/rtl/sram_bank.sv
    grep -q "clock_enable = 1'b1" $build/rtl/sram_bank.sv || { echo "gate not held open in the copy"; exit 1; }
    sources+=($build/rtl/sram_bank.sv)
  else
    sources+=($file)
  fi
done

# BUILD
# The workload runs in the format's own bench, with the check bound into every bank; a second bench
# raises scan enable for single cycles, where a bank must see no clock.
declare -A tops=([workload]=mianus_rans_tb [scan]=sram_clock_tb)
declare -A benches=([workload]="${BENCH_FILES:-tb/mianus_rans_tb.sv}" [scan]=tb/sram_clock_tb.sv)
for run in workload scan; do
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --top-module ${tops[$run]} --Mdir $build/obj_$run -o bench \
      $build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
      "${sources[@]}" ${benches[$run]} tb/sram_clock_check.sv > $build/build_$run.log 2>&1; then
    grep -m 5 '%Error' $build/build_$run.log || tail -5 $build/build_$run.log
    echo "SRAM CLOCK FAIL: the $run bench did not build, see $build/build_$run.log"
    exit 1
  fi
done

# RUNS
failed=0
for run in workload scan; do
  log=$build/run_$run.log
  set +e
  $build/obj_$run/bench +verilator+seed+1 +test=workload +period_ns=$period +sram_clock_counts > $log 2>&1
  status=$?
  set -e
  banks=$(grep -c '^sram clock: .* pulses' $log || true)
  errors=$(grep -c -e '%Error' -e 'BENCH FAIL' $log || true)
  if [ $status -ne 0 ] || [ $errors -ne 0 ] || [ $banks -ne 8 ] || ! grep -q '^BENCH PASS' $log; then
    failed=$((failed + 1))
    echo "FAIL  $run: exit $status, $errors errors, $banks of 8 banks counted"
    grep -m 3 -e '%Error' -e 'BENCH FAIL' $log || true
  else
    echo "PASS  $run at $period ns"
  fi
  grep '^sram clock: .* pulses' $log | sed 's/^sram clock: [a-z_]*tb\.dut\./  /; s/\.u_sram_clock_check//' || true
done

if [ $failed -ne 0 ]; then
  echo "SRAM CLOCK FAIL"
  exit 1
fi
echo "SRAM CLOCK PASS"
