#!/bin/sh
# Fail when a global route stage's last routes overflowed
# The stage routes once in full, which may leave an edge or two over, and
# again incrementally after each repair. From the timing repair on, every
# route must be clean: the incremental routes write no congestion report, so
# their warning in the log is the only sign of overflow.

log=$1
if [ ! -f "$log" ]; then
  echo "check_overflow: $log is missing" >&2
  exit 1
fi
if ! grep -q '^route: .* repair timing$' "$log"; then
  echo "check_overflow: $log has no timing repair mark" >&2
  exit 1
fi
overflows=$(awk '/^route: .* repair timing$/ { after = 1 } after && /GRT-0115/ { count++ } END { print count + 0 }' "$log")
if [ "$overflows" -ne 0 ]; then
  echo "check_overflow: $log: $overflows global routes overflowed from the timing repair on" >&2
  exit 1
fi
echo "check_overflow: $log: no overflow from the timing repair on"
