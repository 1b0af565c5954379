#!/bin/sh
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
work=${PROOF_DIR:-build/proofs}
seconds=${PROOF_SECONDS:-1800}
mkdir -p "$work"

# planted faults: each proof harness must give a counterexample on its own
if [ "$1" = "--bad" ]; then
  missed=0
  for name in start_code_bad can_start_bad backward_branch_bad row_reader_bad; do
    "$python" tb/formal/prove.py $name "$work" "$seconds" | tee "$work/$name.txt"
    grep -q ': COUNTEREXAMPLE' "$work/$name.txt" || missed=1
  done

  # one register moved to another clock
  sed '0,/connect \\CLK \\clk$/s//connect \\CLK \\rst_n/' "$work/start_code_bad/elaborated.il" > "$work/other_clock.il"
  if "$python" tb/formal/one_clock.py "$work/other_clock.il"; then
    missed=1
  fi

  if [ $missed = 1 ]; then
    echo "PROOFS BAD INPUT MISSED"
    exit 1
  fi
  echo "PROOFS BAD INPUT CAUGHT"
  exit 0
fi

names=${*:-start_code ldpc_rate codec_sign backward_step backward_branch row_reader lane_q1}
status=0
for name in $names; do
  "$python" tb/formal/prove.py $name "$work" "$seconds" | tee "$work/$name.txt"
  grep -q ': PROVED' "$work/$name.txt" || status=1
done
echo "summary"
for name in $names; do
  tail -n 1 "$work/$name.txt"
done
exit $status
