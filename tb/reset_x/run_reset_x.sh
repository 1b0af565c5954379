#!/bin/sh
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}

bad=0
if [ "$1" = "--bad" ]; then
  bad=1
  shift
fi
netlist=$1
work=${RESET_X_DIR:-build/reset_x}
source=${RESET_X_RTL:-rtl}
mkdir -p "$work"

if [ -n "$netlist" ] && [ ! -s "$netlist" ]; then
  echo "reset_x: missing netlist $netlist"
  echo "RESET_X FAIL"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
models="$models $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

# a crash or a time-out leaves no verdict line, which counts as a failure
simulate() {
  vvp_status=0
  timeout 600 vvp -n "$1/reset_x.vvp" > "$1/run.log" 2>&1 || vvp_status=$?
  grep -v '\$finish called' "$1/run.log"
  if ! grep -q '^RESET_X ' "$1/run.log"; then
    echo "RESET_X FAIL (no verdict, vvp exit status $vvp_status)"
    return 1
  fi
  grep -q '^RESET_X PASS$' "$1/run.log" && ! grep -q '^FAIL' "$1/run.log"
}

# generic netlist
# Icarus 13 rejects the RTL (unpacked array parameters in ldpc_decoder, named struct patterns
# in turbo_llr and turbo_schedule), so this run uses a netlist of yosys's generic gates.
# The macros stay black boxes and get their models in the simulation.
# Synthesis takes about two minutes and Icarus about five to elaborate the netlist, so both
# results are kept until a source changes.
generic() {
  rtl=$1
  folder=$2
  mkdir -p "$folder"
  packages="$rtl/ldpc_tables_pkg.sv $rtl/turbo_trellis.sv"
  units=$(ls "$rtl"/*.sv | grep -v -e /ldpc_tables_pkg.sv -e /turbo_trellis.sv | tr '\n' ' ')
  stamp=$(cat $packages $units tb/reset_x/run_reset_x.sh | sha256sum | cut -c1-16)
  if [ ! -s "$folder/netlist.v" ] || [ "$(cat "$folder/netlist.sha" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$folder/netlist.v" "$folder/netlist.sha"
    yosys -q -l "$folder/yosys.log" -p "
      read_verilog -lib -DFUNCTIONAL $models
      read_slang --top fec_decoder -j 2 $packages $units
      synth -flatten -top fec_decoder -noabc
      tee -q -o $folder/netlist.stat stat
      write_verilog -noattr $folder/netlist.v" > /dev/null 2>&1 \
      || { echo "yosys failed, see $folder/yosys.log"; grep -m 5 -i error "$folder/yosys.log"; return 1; }
    echo "$stamp" > "$folder/netlist.sha"
  fi

  bench=$(cat tb/reset_x/reset_x_tb.sv | sha256sum | cut -c1-16)
  if [ ! -s "$folder/reset_x.vvp" ] || [ "$(cat "$folder/reset_x.sha" 2>/dev/null)" != "$stamp$bench" ]; then
    rm -f "$folder/reset_x.vvp" "$folder/reset_x.sha"
    iverilog -g2012 -DFUNCTIONAL -o "$folder/reset_x.vvp" -s reset_x_tb \
      tb/reset_x/reset_x_tb.sv "$folder/netlist.v" $models \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$folder/iverilog.log" 2>&1 \
      || { cat "$folder/iverilog.log"; return 1; }
    echo "$stamp$bench" > "$folder/reset_x.sha"
  fi
  simulate "$folder"
}

# gate netlist with the kit's cell and SRAM models
# The kit's cells have no delay, so a flop behind more clock buffers than its driver would
# take the driver's new value. A run-time copy of the models gives every flop and latch
# output 0.1 ns, which orders each capture ahead of the change it captures.
gates() {
  folder=$2
  mkdir -p "$folder"
  rm -f "$folder/reset_x.vvp" "$folder/run.log"
  sed 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' "$cells/sg13g2_stdcell.v" > "$folder/cells.v"
  delayed=$(grep -c 'buf #(0.1) (Q' "$folder/cells.v")
  if [ "$delayed" = 0 ] || grep -q 'buf (Q' "$folder/cells.v"; then
    echo "reset_x: the cell models' outputs were not all delayed ($delayed delayed)"
    return 1
  fi
  start=$(date +%s)
  iverilog -g2012 -DFUNCTIONAL -o "$folder/reset_x.vvp" -s reset_x_tb \
    tb/reset_x/reset_x_tb.sv "$1" "$folder/cells.v" "$cells/sg13g2_udp.v" $models \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$folder/iverilog.log" 2>&1 \
    || { grep -v 'ifnone with an edge-sensitive path' "$folder/iverilog.log"; return 1; }
  simulate "$folder"
  result=$?
  echo "gate netlist run: $(( $(date +%s) - start )) s"
  return $result
}

# planted faults: dec_valid loses its reset, in the RTL and in the gate netlist, and the check
# has to fail on each
if [ $bad = 1 ]; then
  rm -rf "$work/bad"
  mkdir -p "$work/bad/rtl"
  cp "$source"/*.sv "$work/bad/rtl/"
  sed -i "/^ *dec_valid *<= *1'b0;$/d" "$work/bad/rtl/output_stage.sv"
  if cmp -s "$source/output_stage.sv" "$work/bad/rtl/output_stage.sv"; then
    echo "bad-input run: the reset of dec_valid was not found in output_stage.sv"
    exit 1
  fi
  diff "$source/output_stage.sv" "$work/bad/rtl/output_stage.sv"
  missed=0
  if generic "$work/bad/rtl" "$work/bad"; then
    echo "bad-input run: the generic netlist check passed on the planted fault"
    missed=1
  fi
  if [ -n "$netlist" ]; then
    "$python" tb/reset_x/drop_reset.py "$netlist" "$work/bad/gates.v" dec_valid || exit 1
    if gates "$work/bad/gates.v" "$work/bad/gates"; then
      echo "bad-input run: the gate netlist check passed on the planted fault"
      missed=1
    fi
  fi
  if [ $missed = 1 ]; then
    exit 1
  fi
  echo "bad-input run: the check failed on the planted fault, as it should"
  exit 0
fi

verdict=0
echo "generic netlist of $source"
generic "$source" "$work" || verdict=1
if [ -n "$netlist" ]; then
  echo "gate netlist $netlist"
  gates "$netlist" "$work/gates" || verdict=1
  runs="generic and gate netlists"
else
  runs="generic netlist only, no gate netlist given"
fi
if [ $verdict = 0 ]; then
  echo "RESET_X PASS ($runs)"
else
  echo "RESET_X FAIL"
fi
exit $verdict
