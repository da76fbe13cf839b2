#!/bin/sh
# Derated timing models of a level

set -e
out=build/$LEVEL

# Rewrite each corner's model in a session of its own
for corner in fast typ slow; do
  env CORNER=$corner flow/lib/run.sh $out/logs/${VIEWS}_derate_$corner.log openroad -exit -no_init flow/model_derate.tcl
  flow/lib/check_log.sh $out/logs/${VIEWS}_derate_$corner.log
done
