#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

work=${RESET_X_DIR:-build/reset_x}
source=${RESET_X_RTL:-rtl}
mkdir -p "$work"

# planted fault: dec_valid loses its reset value, and the check has to fail on it
if [ "$1" = "--bad" ]; then
  rm -rf "$work/bad"
  mkdir -p "$work/bad/rtl"
  cp "$source"/*.sv "$work/bad/rtl/"
  sed -i "/^ *dec_valid *<= *1'b0;$/d" "$work/bad/rtl/output_stage.sv"
  if cmp -s "$source/output_stage.sv" "$work/bad/rtl/output_stage.sv"; then
    echo "bad-input run: the reset of dec_valid was not found in output_stage.sv"
    exit 1
  fi
  diff "$source/output_stage.sv" "$work/bad/rtl/output_stage.sv" || true
  if RESET_X_DIR="$work/bad" RESET_X_RTL="$work/bad/rtl" sh tb/reset_x/run_reset_x.sh; then
    echo "bad-input run: the check passed on the planted fault"
    exit 1
  fi
  echo "bad-input run: the check failed on the planted fault, as it should"
  exit 0
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
packages="$source/ldpc_tables_pkg.sv $source/turbo_trellis.sv"
units=$(ls "$source"/*.sv | grep -v -e /ldpc_tables_pkg.sv -e /turbo_trellis.sv | tr '\n' ' ')

# generic netlist
# Icarus 13 rejects the RTL (unpacked array parameters in ldpc_decoder, named struct patterns
# in turbo_llr and turbo_schedule), so the bench runs on a netlist of yosys's generic gates.
# The macros stay black boxes and get their models in the simulation.
# Synthesis takes about two minutes and Icarus about five to elaborate the netlist, so both
# results are kept until a source changes.
stamp=$(cat $packages $units tb/reset_x/run_reset_x.sh | sha256sum | cut -c1-16)
if [ ! -s "$work/netlist.v" ] || [ "$(cat "$work/netlist.sha" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$work/netlist.v" "$work/netlist.sha"
  yosys -q -l "$work/yosys.log" -p "
    read_verilog -lib -DFUNCTIONAL $models
    read_slang --top fec_decoder -j 2 $packages $units
    synth -flatten -top fec_decoder -noabc
    tee -q -o $work/netlist.stat stat
    write_verilog -noattr $work/netlist.v" > /dev/null 2>&1 \
    || { echo "yosys failed, see $work/yosys.log"; grep -m 5 -i error "$work/yosys.log"; exit 1; }
  echo "$stamp" > "$work/netlist.sha"
fi

bench=$(cat tb/reset_x/reset_x_tb.sv | sha256sum | cut -c1-16)
if [ ! -s "$work/reset_x.vvp" ] || [ "$(cat "$work/reset_x.sha" 2>/dev/null)" != "$stamp$bench" ]; then
  rm -f "$work/reset_x.vvp" "$work/reset_x.sha"
  iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" -s reset_x_tb \
    tb/reset_x/reset_x_tb.sv "$work/netlist.v" $models \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/iverilog.log" 2>&1 \
    || { cat "$work/iverilog.log"; exit 1; }
  echo "$stamp$bench" > "$work/reset_x.sha"
fi

# a crash or a time-out leaves no verdict line, which counts as a failure
status=0
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
if ! grep -q '^RESET_X ' "$work/run.log"; then
  echo "RESET_X FAIL (no verdict, vvp exit status $status)"
  exit 1
fi
grep -q '^RESET_X PASS$' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log"
