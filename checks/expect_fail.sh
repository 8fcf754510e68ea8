#!/bin/sh
# checks/expect_fail.sh REASON COMMAND...
# Passes when a check, given a fault input, fails for the expected reason.
reason=$1
shift
log=$(mktemp)
"$@" > "$log" 2>&1
status=$?
tail -1 "$log"
if [ "$status" = 0 ]; then
  echo "FAULT MISSED: $*"
elif ! tail -1 "$log" | grep -q "^CHECK \(FAIL\|MISS\)" || ! grep -q "$reason" "$log"; then
  echo "FAULT NOT SHOWN: the check failed, but not with '$reason'"
  status=0
else
  grep -m2 "$reason" "$log"
  echo "fault caught"
  rm -f "$log"
  exit 0
fi
cat "$log"
rm -f "$log"
exit 1
