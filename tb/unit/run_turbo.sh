#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="${TURBO_UNIT_OUT:-$root/build/turbo_unit}"
rtl="${TURBO_RTL:-$root/rtl}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(turbo_clean turbo_noisy turbo_fail turbo_sat turbo_index turbo_iter2 turbo_long turbo_short turbo_work
         unit_clean unit_noisy unit_saturated unit_iter2 unit_stream
         unit_stream:+ready_low_from=18000:+ready_low_for=5000
         unit_stream:+ready_period=7:+ready_hold=3
         unit_stream:+load_period=40)
fi

verilator --binary --timing -j 3 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --top-module turbo_decoder_tb --Mdir "$out/obj" -o turbo_decoder_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$rtl/sram_256x64.sv" "$rtl/sram_256x48.sv" "$rtl/sram_256x32.sv" \
  "$rtl/turbo_trellis.sv" "$rtl/turbo_branch.sv" "$rtl/turbo_acs.sv" \
  "$rtl/turbo_llr.sv" "$rtl/turbo_window_buffer.sv" "$rtl/turbo_siso.sv" \
  "$rtl/turbo_interleaver.sv" "$rtl/turbo_output.sv" "$rtl/turbo_schedule.sv" \
  "$rtl/turbo_decoder.sv" "$here/turbo_decoder_tb.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

status=0
for case in "${cases[@]}"; do
  name=${case%%:*}
  args=${case#"$name"}
  log="$out/$name${args//[:+=]/_}.log"
  python3 "$here/turbo_unit_vectors.py" "$name" "$out" | grep -v "posterior writes" || true
  echo "== $name ${args//:/ }"
  # shellcheck disable=SC2086
  "$out/obj/turbo_decoder_tb" +case="$out/$name" ${args//:/ } | tee "$log" | grep -E "PASS|FAIL|error|period|latency|waited" || true
  grep -q "^PASS" "$log" || status=1
done
exit $status
