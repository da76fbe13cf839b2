#!/bin/sh
# Content-keyed stage runner

# Arguments: KEY OUTPUT [INPUT...] -- COMMAND...
# A stage runs again only when the hash of its inputs' contents and its command
# differs from the key kept with its last good result. Dates play no part,
# because the checkout is laid afresh while build/ is kept.
set -e
key_file=$1
output=$2
shift 2

# Hash the inputs, named and by content
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ "$1" != "--" ]; then
  echo "stage: no command given for $output" >&2
  exit 2
fi
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage: missing input $input for $output" >&2
    exit 2
  fi
done

key=$( { for input in $inputs; do
           printf '%s ' "$input"
           sha256sum < "$input"
         done
         printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1 )

# Skip a stage whose result matches its key
if [ -f "$key_file" ] && [ -e "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage: $output is up to date"
  exit 0
fi

# Run the stage and record its key after success only
echo "stage: building $output"
mkdir -p "$(dirname "$key_file")"
rm -f "$key_file"
"$@"
if [ ! -e "$output" ]; then
  echo "stage: $output was not written" >&2
  exit 1
fi
echo "$key" > "$key_file"
