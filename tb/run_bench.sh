#!/bin/sh
set -e
cd "$(dirname "$0")/.."

work=${BENCH_DIR:-build/bench}
period=7.272
# the runs of design.json, at most twelve for sign-off, and a run may chain tests with commas
tests=${*:-"ldpc12,early_stop,stopping ldpc_rates turbo,turbo_iter0 mixed turbo_idle length core_reset apb_reset apb,config_edge,clear_edge stress paced workload"}

# DESIGN_FILES replaces the RTL and the kit models, for example with a stand-in of the top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=${DESIGN_FILES:-"$(ls rtl/*.sv) \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"}

mkdir -p "$work"
verilator --cc --main --exe --timing --timescale 1ns/1ps --prefix Vbench --top-module fec_decoder_tb -o bench \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$work/obj" $design tb/fec_decoder_tb.sv > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

# three runs at a time, each from the project root as sign-off runs them
cases=${CASES:+"+cases=$CASES"}
for test in $tests; do
  echo "$test"
done | xargs -P 3 -I{} sh -c \
  "$work/obj/bench +verilator+seed+1 +test={} $cases +period_ns=$period > $work/run.{}.log 2>&1 || true"

status=0
total=0
for test in $tests; do
  log=$work/run.$test.log
  verdict=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v '^FIGURE' | grep -v '^$' | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-12s %8s s  %s %s\n' "$test" "${seconds:-?}" "$verdict" "$figures"
  total=$(echo "$total + ${seconds:-0}" | bc)
  [ "$verdict" = "BENCH PASS" ] || status=1
done
echo "total cpu $total s"
exit $status
