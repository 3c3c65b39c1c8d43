#!/usr/bin/env bash
# usage: route_overflow.sh LOG... with ROUTE_DONE_LINE and ROUTE_OVERFLOW_LINE set from tools/tools.mk
set -u
status=0
for log in "$@"; do
  if [ ! -s "$log" ] || ! grep -qF -- "$ROUTE_DONE_LINE" "$log"; then
    echo "ROUTE OVERFLOW FAIL: $log holds no finished global route"
    status=1
    continue
  fi
  lines=$(grep -F -- "$ROUTE_OVERFLOW_LINE" "$log")
  if [ -n "$lines" ]; then
    echo "ROUTE OVERFLOW FAIL: overflow left after a global route in $log"
    echo "$lines"
    status=1
  else
    echo "no overflow after any global route in $log"
  fi
done
exit $status
