#!/bin/sh
# Final stage of one level, from the detailed routes: timing repair on the
# extracted routes, the final database, and its timing on extracted wires

set -e
out=build/$LEVEL

# Rounds of ECO on the extracted routes, ECO_ROUNDS at most (two unless the
# level's make target says otherwise), until one finds nothing to repair.
# Each round mends shift-mode hold and then repairs func mode.
# Each round routes again only the nets whose pins changed or moved. The
# database kept is the one, among the
# routed input and the rounds' outputs, whose worse slack of setup and hold
# (both corners, extracted wires) is the highest, the other slack breaking a
# tie.
input=$out/5_route.odb
rm -f $out/5_3_eco_*.clean $out/5_3_eco_*.slack $out/5_3_eco_*.failed
best=""
best_slack=""
best_other=""
consider() {
  # consider DATABASE SLACK_FILE: keep DATABASE if its worse slack of setup
  # and hold is higher, or the same within 0.5 ps and its other slack higher
  worse=$(awk '{ print ($1 < $2) ? $1 : $2 }' "$2")
  other=$(awk '{ print ($1 < $2) ? $2 : $1 }' "$2")
  if [ -z "$worse" ] || [ -z "$other" ]; then
    echo "route: no slack in $2" >&2
    exit 1
  fi
  if [ -z "$best" ] || awk -v a="$worse" -v b="$best_slack" -v c="$other" -v d="$best_other" \
       'BEGIN { exit !(a > b + 0.0005 || (a >= b - 0.0005 && c > d)) }'; then
    best=$1
    best_slack=$worse
    best_other=$other
  fi
  echo "route: $1 worse slack $worse ns, other $other ns"
}
for round in $(seq 1 "${ECO_ROUNDS:-2}"); do
  # Mend shift-mode hold first; the round goes on from the mended database
  # unless the pass stops or leaves routing violations
  env ODB=$input SPEF=$out/5_3_eco_${round}_shift_before.spef flow/lib/run.sh $out/logs/5_3_eco_${round}_shift_extract.log \
    openroad -exit -no_init flow/spef.tcl
  flow/lib/check_log.sh $out/logs/5_3_eco_${round}_shift_extract.log
  if env ECO_MODE=shift ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$out/5_3_eco_${round}_shift_before.spef \
       flow/lib/run.sh $out/logs/5_3_eco_${round}_shift.log openroad -exit -no_init flow/eco.tcl \
     && flow/lib/check_log.sh $out/logs/5_3_eco_${round}_shift.log \
     && ! grep -q -- '-1000' $out/5_3_eco_${round}_shift_after.slack; then
    input=$out/5_3_eco_${round}_shift.odb
  else
    echo "route: shift pass of round $round not used, see $out/logs/5_3_eco_${round}_shift.log"
  fi

  # The round's input extracted in a session of its own
  env ODB=$input SPEF=$out/5_3_eco_${round}_before.spef flow/lib/run.sh $out/logs/5_3_eco_${round}_extract.log \
    openroad -exit -no_init flow/spef.tcl
  flow/lib/check_log.sh $out/logs/5_3_eco_${round}_extract.log
  # A round that stops (its legalization finding no room, say) is no
  # candidate, and ends the rounds: the log and a .failed file say so
  if ! env ECO_ROUND=$round ECO_INPUT=$input ECO_SPEF=$out/5_3_eco_${round}_before.spef flow/lib/run.sh $out/logs/5_3_eco_$round.log openroad -exit -no_init flow/eco.tcl; then
    echo "route: ECO round $round stopped, see $out/logs/5_3_eco_$round.log; it is no candidate" | tee $out/5_3_eco_$round.failed
    if [ -f $out/5_3_eco_${round}_before.slack ] && [ "$round" = 1 ]; then
      consider $input $out/5_3_eco_${round}_before.slack
    fi
    break
  fi
  flow/lib/check_log.sh $out/logs/5_3_eco_$round.log
  if [ "$round" = 1 ]; then
    consider $input $out/5_3_eco_${round}_before.slack
  fi
  consider $out/5_3_eco_$round.odb $out/5_3_eco_${round}_after.slack
  input=$out/5_3_eco_$round.odb
  if [ -f $out/5_3_eco_$round.clean ]; then
    break
  fi
done
if [ -z "$best" ]; then
  # No round asked for: the routed database as it is
  best=$input
  best_slack="not measured"
fi
echo "route: keeping $best (worse slack $best_slack)"
cp $best $out/5_3_eco.odb
flow/lib/run.sh $out/logs/6_finish.log openroad -exit -no_init flow/finish.tcl
flow/lib/check_log.sh $out/logs/6_finish.log

# Report each mode and corner on the extracted wires, one corner a session
for mode in func shift; do
  for corner in slow fast; do
    env STAGE=6_final MODE=$mode CORNER=$corner RCX_RULES=$RCX_RULES flow/lib/run.sh $out/logs/6_final_${mode}_$corner.log \
      openroad -exit -no_init flow/timing.tcl
    flow/lib/check_log.sh $out/logs/6_final_${mode}_$corner.log
  done
done
