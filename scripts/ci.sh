#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %5d s  see %s\n' "$name" $((SECONDS - start)) "$log"
    tail -15 $log | sed 's/^/      /'
  fi
}
mkdir -p build/ci

# FUNCTION
step model python3 -m pytest -q -p no:cacheprovider model/
step function signoff run signoff/mianus_rans.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
step bench make bench
step bench-probes make bench-probes
step bench-probes-bad make bench-probes-bad
step write-side make check-write-side
step write-side-bad make check-write-side-bad

# FLOW THROUGH PLACEMENT
step sram-clock make sram-clock
step place make place
step placed make check-placed
step floorplan make check-floorplan
step equivalence make equivalence
step scan-shift make scan-shift
step spares make check-spares
step spares-bad make check-spares-bad
step current-density-cases make check-current-density-cases
step crosstalk-cases make check-crosstalk-cases
step eco-map make metal-eco-map ECO_CHANGE=tests/cases/eco/lane_round.patch
step eco-stop make metal-eco-stop ECO_CHANGE=tests/cases/eco/packer_data_invert.patch
step eco-stop-clock make metal-eco-stop ECO_CHANGE=tests/cases/eco/fifo_write_register.patch \
    METAL_STOP_MESSAGE="no spare lies in the FIFO.s write domain"
step early signoff run signoff/mianus_rans.toml --early build/flow/8_detail_place.def -j 8 --out build/signoff/ci-early

# FINAL RTL DROP
step crc-source make crc-source
step crc-function signoff run signoff/mianus_rans_crc.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci-crc-function
step crc-bench make crc-bench
step crc-sram-clock make crc-sram-clock
step crc-place make crc-place
step crc-placed make crc-check-placed
step crc-floorplan make crc-check-floorplan
step crc-compare python3 scripts/compare_floorplans.py build/flow/8_detail_place.def build/crc/flow/8_detail_place.def
step crc-equivalence make crc-equivalence
step crc-scan-shift make crc-scan-shift
step crc-early signoff run signoff/mianus_rans_crc.toml --early build/crc/flow/8_detail_place.def -j 8 \
    --out build/signoff/ci-crc-early

# SPEED GRADE
step fast-function signoff run signoff/mianus_rans_fast.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/signoff/ci-fast-function
step fast-sram-clock make fast-sram-clock
step fast-place make fast-place
step fast-placed make fast-check-placed
step fast-floorplan make fast-check-floorplan
step fast-compare python3 scripts/compare_floorplans.py build/flow/8_detail_place.def build/fast/flow/8_detail_place.def
step fast-equivalence make fast-equivalence
step fast-scan-shift make fast-scan-shift
step fast-early signoff run signoff/mianus_rans_fast.toml --early build/fast/flow/8_detail_place.def -j 8 \
    --out build/signoff/ci-fast-early

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
