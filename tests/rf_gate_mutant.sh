#!/usr/bin/env bash
# Bench on a wrong write-clock gate
#
# Usage: rf_gate_mutant.sh --simulator CMD --models FILES --bench FILES --cases DIR --period NS [--out DIR]
#                           [--patch FILE] RTL...
#
# CMD is the simulator's command line up to its sources, as the Makefile's simulate call gives it with no sources
# and no plusargs. The derivative's RTL is copied twice, the patch (tests/rf_gate_mutant.patch unless --patch
# names another) is applied to the second copy, and the tables and packets runs go on each. The script passes
# only when every run passes on the copy as it is and at least one run fails on the mutant.

set -euo pipefail

cd "$(dirname "$0")/.."

simulator=
models=
bench=
cases=
period=
out=build/rf-verify/gate-mutant
patch_file=tests/rf_gate_mutant.patch
sources=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --simulator) simulator=$2; shift ;;
    --models) models=$2; shift ;;
    --bench) bench=$2; shift ;;
    --cases) cases=$2; shift ;;
    --period) period=$2; shift ;;
    --out) out=$2; shift ;;
    --patch) patch_file=$2; shift ;;
    -*) echo "gate-mutant: unknown option $1" >&2; exit 1 ;;
    *) sources+=("$1") ;;
  esac
  shift
done
if [[ -z $simulator || -z $bench || -z $cases || -z $period || ${#sources[@]} -eq 0 ]]; then
  echo "gate-mutant: --simulator, --bench, --cases, --period and the RTL files are needed" >&2
  exit 1
fi
tests=(tables packets)

# Copy the RTL into two folders and patch the second
rm -rf "$out"
for copy in original mutant; do
  mkdir -p "$out/$copy/rtl"
  for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
      echo "gate-mutant: $source is missing" >&2
      exit 1
    fi
    cp "$source" "$out/$copy/rtl/"
  done
done
patch -p1 -s -d "$out/mutant" -i "$(realpath "$patch_file")"
if cmp -s "$out/original/rtl/dpd_regfile_128x64.sv" "$out/mutant/rtl/dpd_regfile_128x64.sv"; then
  echo "gate-mutant: $patch_file did not change dpd_regfile_128x64.sv" >&2
  exit 1
fi
echo "gate-mutant: $out/mutant/rtl/dpd_regfile_128x64.sv patched with $patch_file"

# Run one case on one copy and print PASS, FAIL or NONE
# NONE means that the bench gave no verdict, for example because the copy did not build, and counts as neither.
run_case() {
  local copy=$1 test=$2
  local log=$out/$copy/$test.log
  local copied=()
  local source verdict
  for source in "${sources[@]}"; do
    copied+=("$out/$copy/rtl/$(basename "$source")")
  done
  # shellcheck disable=SC2086
  $simulator $models "${copied[@]}" $bench +test="$test" +cases="$cases" +period_ns="$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if grep -q '^BENCH FAIL' "$log"; then
    echo FAIL
  elif [[ $verdict == "BENCH PASS" ]]; then
    echo PASS
  else
    echo NONE
  fi
}

# Run the cases on both copies
status=0
killed=0
for copy in original mutant; do
  for test in "${tests[@]}"; do
    echo "gate-mutant: running $test on the $copy copy"
    result=$(run_case "$copy" "$test")
    echo "gate-mutant: $copy $test: $result ($(grep -E '^BENCH (PASS|FAIL)' "$out/$copy/$test.log" | tail -n 1 || echo 'no verdict'), log $out/$copy/$test.log)"
    case $copy-$result in
      original-PASS) ;;
      original-*) status=1 ;;
      mutant-FAIL) killed=$((killed + 1)) ;;
      mutant-PASS) ;;
      mutant-*) status=1 ;;
    esac
  done
done

if [[ $status -ne 0 ]]; then
  echo "gate-mutant: FAIL, a run on the original copy did not pass or a run gave no verdict"
  exit 1
fi
if [[ $killed -eq 0 ]]; then
  echo "gate-mutant: FAIL, the bench passes on the mutant"
  exit 1
fi
echo "gate-mutant: PASS, the bench passes on the original copy and fails $killed of ${#tests[@]} runs on the mutant"
