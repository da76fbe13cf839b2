#!/bin/sh
# Abstract views of a placed level

set -e
out=build/$LEVEL

# Write the slow corner last, so the stage's last output closes the set
for corner in fast typ slow; do
  env CORNER=$corner flow/lib/run.sh $out/logs/abstract_$corner.log openroad -exit -no_init flow/abstract.tcl
  flow/lib/check_log.sh $out/logs/abstract_$corner.log
done
