#!/bin/sh
# Whether sign-off's reading of a block before an ECO round (the log of
# signoff run --only parasitics,slack,electrical,clocks) has nothing for the round to repair.
# Exit 0 when each of the four checks has a PASS line in the log's result list; exit 1 when
# any of them has another result, no line at all or a line that this script can't read, or
# when the log is missing, so that the round then runs.
log=$1
if [ ! -s "$log" ]; then
  echo "eco reading: no log $log"
  exit 1
fi
status=0
for check in parasitics slack electrical clocks; do
  lines=$(grep -E "^ *[A-Z/]+ +$check( |$)" "$log")
  if [ -z "$lines" ]; then
    echo "eco reading: no result for $check in $log"
    status=1
  elif [ "$(printf '%s\n' "$lines" | wc -l)" -ne 1 ]; then
    echo "eco reading: more than one result for $check in $log"
    status=1
  elif ! printf '%s\n' "$lines" | grep -Eq "^ *PASS +$check( |$)"; then
    echo "eco reading: $(printf '%s' "$lines" | sed 's/^ *//')"
    status=1
  fi
done
if ! grep -q "^SIGNOFF PARTIAL" "$log"; then
  echo "eco reading: no verdict line SIGNOFF PARTIAL in $log"
  status=1
fi
[ $status -eq 0 ] && echo "eco reading: parasitics, slack, electrical and clocks pass in $log"
exit $status
