#!/bin/sh
# Tool runner with a log

# Arguments: LOG COMMAND...
log=$1
shift
mkdir -p "$(dirname "$log")"
status_file=$log.status

# Keep the whole output in the log and show the flow's own progress lines
( "$@" 2>&1; echo $? > "$status_file" ) | tee "$log" | grep --line-buffered -E '^(synth|floorplan|scan|timing|check|congestion|abstract|image|place|clock|finish|gds|route|\[ERROR|ERROR|Error)' || true

# Show the log's end on failure
status=$(cat "$status_file")
rm -f "$status_file"
if [ "$status" != "0" ]; then
  echo "run: $* failed with status $status; last lines of $log:" >&2
  tail -20 "$log" >&2
  exit 1
fi
