#!/bin/sh
# usage: tb/unit/run_reset_skew.sh [plusarg ...], for example +skew_ps=0
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/top/${RESET_SKEW_OUT:-reset_skew}"
mkdir -p "$out"
cd "$root"

# RESET_SKEW_RTL points the bench at another copy of the sources
src="${RESET_SKEW_RTL:-rtl}"
verilator --binary --timing -j 2 --timescale 1ps/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module reset_skew_tb --Mdir "$out/obj" -o reset_skew_tb \
  "$src/synchronizer.sv" "$src/reset_synchronizer.sv" "$src/apb_registers.sv" "$src/config_receiver.sv" \
  tb/unit/reset_skew_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

# a run without a verdict line counts as a failure
failed=0
for test in clear config snapshot; do
  log="$out/$test.log"
  "$out/obj/reset_skew_tb" +test=$test "$@" > "$log" 2>&1 || true
  if grep -q "^reset_skew_tb PASSED" "$log"; then
    echo "$test: PASS"
  else
    echo "$test: FAIL"
    grep -E "ERROR|FAILED|timed out|%Error" "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
