#!/bin/bash
# usage: tb/unit/run_ldpc.sh [case ...], where first+second runs two cases without a reset between them
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ldpc_unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module ldpc_decoder_tb -Mdir "$build" -o ldpc_decoder_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$root/rtl/ldpc_tables_pkg.sv" \
  "$root/rtl/sram_256x64.sv" \
  "$root/rtl/sram_256x48.sv" \
  "$root/rtl/sram_256x32.sv" \
  "$root/rtl/ldpc_rotator.sv" \
  "$root/rtl/ldpc_lane.sv" \
  "$root/rtl/check_codec.sv" \
  "$root/rtl/ldpc_schedule.sv" \
  "$root/rtl/ldpc_copy.sv" \
  "$root/rtl/ldpc_output.sv" \
  "$root/rtl/ldpc_decoder.sv" \
  "$root/tb/unit/ldpc_decoder_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- $(cd "${LDPC_CASES:-$root/tests/cases}" && ls ldpc*.len.hex | sed 's/\.len\.hex$//') ldpc12_clean+ldpc45_mix ldpc45_mix+ldpc23_mix
fi

failed=0
passed=0
for name in "$@"; do
  log=$build/$name.log
  first=${name%%+*}
  second=${name#"$first"}
  "$build/ldpc_decoder_tb" +case="$first" ${second:++then=${second#+}} +cases="${LDPC_CASES:-$root/tests/cases}" \
    ${BACKPRESSURE:++backpressure=$BACKPRESSURE} > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL)|status|cycles" "$log" | sed 's/^/  /' | tail -n 12
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
