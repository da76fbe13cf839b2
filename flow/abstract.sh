#!/bin/sh
# Abstract views of a level

set -e
out=build/$LEVEL

# Take the placed database unless a later stage is named
stage=${STAGE:-3_place}
views=${VIEWS:-abstract}

# Write the slow corner last, so the stage's last output closes the set
for corner in fast typ slow; do
  env CORNER=$corner STAGE=$stage VIEWS=$views flow/lib/run.sh $out/logs/${views}_$corner.log openroad -exit -no_init flow/abstract.tcl
  flow/lib/check_log.sh $out/logs/${views}_$corner.log
done
