#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    printf 'FAIL  %-22s %5d s  see %s\n' "$name" $((SECONDS - start)) "$log"
    tail -15 $log | sed 's/^/      /'
  fi
}

# A step that needs another group's result waits for its mark, and fails if that group
# failed to make it or if it never comes.
mark() {
  touch build/ci/$1.done
}

fail_mark() {
  touch build/ci/$1.failed
}

wait_for() {
  local waited=0
  while [ ! -e build/ci/$1.done ]; do
    if [ -e build/ci/$1.failed ] || [ $waited -ge 3600 ]; then
      echo "$1 was not built"
      return 1
    fi
    sleep 5
    waited=$((waited + 5))
  done
}

# BASE FLOW
# The base's floorplan comes first, since the revision and the speed grade start from it.
base_flow() {
  step base-floorplan make build/flow/1_floorplan_frozen.def
  step crc-source make crc-source
  if [ -e build/flow/1_floorplan_frozen.def ] && [ -e build/crc/source/patched ]; then
    mark floorplan
  else
    fail_mark floorplan
  fi
  step sram-clock make sram-clock
  step place make place
  if [ -e build/flow/8_detail_place.def ]; then
    mark place
  else
    fail_mark place
  fi
  step placed make check-placed
  step floorplan make check-floorplan
  step equivalence make equivalence
  step scan-shift make scan-shift
  step spares make check-spares
  step spares-bad make check-spares-bad
  step eco-map make metal-eco-map ECO_CHANGE=tests/cases/eco/lane_round.patch
  step eco-stop make metal-eco-stop ECO_CHANGE=tests/cases/eco/packer_data_invert.patch
  step eco-stop-clock make metal-eco-stop ECO_CHANGE=tests/cases/eco/fifo_write_register.patch \
      METAL_STOP_MESSAGE="no spare lies in the FIFO.s write domain"
  step early signoff run signoff/mianus_rans.toml --early build/flow/8_detail_place.def -j 8 --out build/signoff/ci-early
}

# FUNCTION
function_checks() {
  step model python3 -m pytest -q -p no:cacheprovider model/
  step function signoff run signoff/mianus_rans.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
  step bench make bench
  step bench-probes make bench-probes
  step bench-probes-bad make bench-probes-bad
  step write-side make check-write-side
  step write-side-bad make check-write-side-bad
  step current-density-cases make check-current-density-cases
  step crosstalk-cases make check-crosstalk-cases
}

# FINAL RTL DROP
crc_flow() {
  step crc-start wait_for floorplan
  step crc-sram-clock make crc-sram-clock
  step crc-place make crc-place
  step crc-placed make crc-check-placed
  step crc-floorplan make crc-check-floorplan
  step crc-equivalence make crc-equivalence
  step crc-scan-shift make crc-scan-shift
  step crc-early signoff run signoff/mianus_rans_crc.toml --early build/crc/flow/8_detail_place.def -j 8 \
      --out build/signoff/ci-crc-early
  step crc-base-place wait_for place
  step crc-compare python3 scripts/compare_floorplans.py build/flow/8_detail_place.def build/crc/flow/8_detail_place.def
  step crc-function signoff run signoff/mianus_rans_crc.toml --only lock,design,bench,coverage,mutants -j 8 \
      --out build/signoff/ci-crc-function
  step crc-bench make crc-bench
}

# SPEED GRADE
fast_flow() {
  step fast-start wait_for floorplan
  step fast-sram-clock make fast-sram-clock
  step fast-place make fast-place
  step fast-placed make fast-check-placed
  step fast-floorplan make fast-check-floorplan
  step fast-equivalence make fast-equivalence
  step fast-scan-shift make fast-scan-shift
  step fast-early signoff run signoff/mianus_rans_fast.toml --early build/fast/flow/8_detail_place.def -j 8 \
      --out build/signoff/ci-fast-early
  step fast-base-place wait_for place
  step fast-compare python3 scripts/compare_floorplans.py build/flow/8_detail_place.def build/fast/flow/8_detail_place.def
  step fast-function signoff run signoff/mianus_rans_fast.toml --only lock,design,bench,coverage,mutants -j 8 \
      --out build/signoff/ci-fast-function
}

# The four groups run side by side, each step's result in its group's list.
groups="base_flow function_checks crc_flow fast_flow"
for group in $groups; do
  $group > build/ci/$group.out 2>&1 &
done
wait

expected=46
for group in $groups; do
  echo "# $group"
  cat build/ci/$group.out
done
passed=$(cat build/ci/*.out | grep -c '^PASS ')
failed=$(cat build/ci/*.out | grep -c '^FAIL ')
echo "$passed passed, $failed failed"
if [ $((passed + failed)) -ne $expected ]; then
  echo "$((passed + failed)) steps reported, $expected expected"
  exit 1
fi
[ $failed -eq 0 ]
