#!/bin/sh
# Fail on a constraint that matched nothing or any error in a stage's log

log=$1
if [ ! -f "$log" ]; then
  echo "check_log: $log is missing" >&2
  exit 1
fi
if grep -E '^\[(WARNING|ERROR) STA-|^\[ERROR' "$log"; then
  echo "check_log: $log has constraint warnings or errors" >&2
  exit 1
fi
echo "check_log: $log clean"
