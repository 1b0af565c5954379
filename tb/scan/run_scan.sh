#!/bin/sh
cd "$(dirname "$0")/../.."
root=$(pwd)
python=${PYTHON_EXE:-python3}

bad=0
if [ "$1" = "--bad" ]; then
  bad=1
  shift
fi
netlist=${1:-${SCAN_NETLIST:-build/flow/results/ihp-sg13g2/fec_decoder/base/6_final.v}}
record=${2:-${SCAN_RECORD:-build/flow/reports/ihp-sg13g2/fec_decoder/base/scan_chains.txt}}
work=${SCAN_DIR:-build/scan}

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

for file in "$netlist" "$record"; do
  [ -s "$file" ] || fail "missing $file"
done

# Plants a swapped pair in chain 3 and an open scan input in chain 7, runs the check on
# that copy and succeeds only when the check fails both chains.
if [ $bad = 1 ]; then
  mkdir -p "$work/bad"
  "$python" tb/scan/corrupt_netlist.py "$netlist" "$record" "$work/bad/netlist.v" || fail "corruption failed"
  SCAN_DIR="$work/bad" "$0" "$work/bad/netlist.v" "$record" | tee "$work/bad/check.log"
  caught=0
  for chain in 3 7; do
    grep -q "^$chain  *[a-z_]*  *[0-9]*  *FAIL  *FAIL  *FAIL  *FAIL$" "$work/bad/check.log" && caught=$((caught + 1))
  done
  grep -q '^SCAN FAIL$' "$work/bad/check.log" || caught=0
  if [ $caught = 2 ]; then
    echo "BAD INPUT CAUGHT"
    exit 0
  fi
  echo "BAD INPUT MISSED"
  exit 1
fi

mkdir -p "$work"
rm -rf "$work/lengths.txt" "$work/verilator.log" "$work/icarus.log" "$work/verilator" "$work/icarus.vvp"
start=$(date +%s)

# cell models from the typical Liberty, which has no function for the clock gate
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "cell models: $(tail -3 "$work/cells.log")"

# chain order in the netlist against the record
"$python" tb/scan/trace_chains.py "$netlist" "$record" "$work/lengths.txt" > "$work/trace.log" 2>&1
cat "$work/trace.log"
[ -s "$work/lengths.txt" ] || fail "no chain lengths from $record"
lengths=$(cat "$work/lengths.txt")

sources="$work/cells.v tb/unit/sg13g2_slgcp_1.v tb/scan/sram_stubs.v $netlist tb/scan/scan_shift_tb.sv"

# Verilator starts every flop at a random value but has no unknowns and resolves two
# drivers on one net silently. Icarus runs the same bench in four states for both.
(
  verilator --binary --timing -j 2 --timescale 1ns/1ps -O1 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique --top-module scan_shift_tb \
    --Mdir "$work/verilator" -o scan_shift $sources > "$work/verilator_build.log" 2>&1 \
    && "$work/verilator/scan_shift" $lengths +verilator+seed+7 +verilator+rand+reset+2 \
    > "$work/verilator.log" 2>&1
) &
verilator_job=$!
(
  iverilog -g2012 -s scan_shift_tb -o "$work/icarus.vvp" $sources > "$work/icarus_build.log" 2>&1 \
    && vvp -n "$work/icarus.vvp" $lengths > "$work/icarus.log" 2>&1
) &
icarus_job=$!
wait $verilator_job
wait $icarus_job
touch "$work/verilator.log" "$work/icarus.log"

for simulator in verilator icarus; do
  grep -q '^SCAN \(PASS\|FAIL\)$' "$work/$simulator.log" \
    || echo "scan: $simulator gave no verdict: $(tail -q -n 3 "$work/${simulator}_build.log" "$work/$simulator.log" | grep -v "^$")"
  grep '^chain .*FAIL' "$work/$simulator.log" | sed "s/^/$simulator /"
done

# one line per chain
status=0
echo "chain  clock     length  trace  verilator  icarus  result"
for chain in 0 1 2 3 4 5 6 7; do
  clock=clk_core
  [ $chain = 7 ] && clock=clk_apb
  length=$(sed -n "s/^+length$chain=//p" "$work/lengths.txt")
  trace=$(sed -n "s/^trace chain $chain: .*, \(PASS\|FAIL\)$/\1/p" "$work/trace.log")
  verilator=$(sed -n "s/^chain $chain  .* \(PASS\|FAIL\).*/\1/p" "$work/verilator.log")
  icarus=$(sed -n "s/^chain $chain  .* \(PASS\|FAIL\).*/\1/p" "$work/icarus.log")
  result=PASS
  for verdict in "$trace" "$verilator" "$icarus"; do
    [ "$verdict" = PASS ] || result=FAIL
  done
  [ $result = PASS ] || status=1
  printf '%-6s %-9s %-7s %-6s %-10s %-7s %s\n' $chain $clock "${length:-?}" "${trace:-none}" \
    "${verilator:-none}" "${icarus:-none}" $result
done

grep -q '^TRACE PASS$' "$work/trace.log" || status=1
echo "scan: $(( $(date +%s) - start )) s"
if [ $status = 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
fi
exit $status
