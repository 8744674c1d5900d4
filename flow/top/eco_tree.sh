#!/usr/bin/env bash
# usage: flow/top/eco_tree.sh STAGE EARLIER, with the ECO stage's settings in the environment and FLOW_BUILD_DIR (the
# top's build folder), FLOW_THREADS and FLOW_ECO_ROUTE_SESSIONS besides
#
# The end of each ECO stage of the top: every pin of the clock tree read on the stage's extracted parasitics at every
# corner (eco_tree_check.tcl). Where a pin is over the constraints' limit, a repair pass of the last round's kind
# (eco_last.tcl as a later pass: the tree repaired towards the flow's target, slew, setup and hold repaired) is routed,
# extracted, summarized after EARLIER and read again, at most FLOW_TREE_PASSES times; the stage's database and
# parasitics become those of the pass that meets the limit, and the stage fails if none does.
set -euo pipefail
stage=$1
earlier=$2
build=$FLOW_BUILD_DIR
openroad=(openroad -exit -no_init -threads "$FLOW_THREADS")
corners='SS TT FF'

# count of tree pins over the limit, from a stage's clock tree report
over() {
  awk 'NR == 2 && /^clock tree pins [0-9]+, over [0-9.]+ ps [0-9]+$/ { print $NF; found = 1 }
       END { if (!found) { print "eco_tree.sh: no count in " FILENAME > "/dev/stderr"; exit 2 } }' \
    "$build/reports/${1}_clock_tree.rpt"
}

FLOW_CORNERS=$corners FLOW_ECO_STAGE=$stage "${openroad[@]}" flow/top/eco_tree_check.tcl
count=$(over "$stage")
if [ "$count" -eq 0 ]; then
  echo "eco_tree.sh: $stage has no clock tree pin over the limit"
  exit 0
fi
from=$stage
for ((pass = 1; pass <= FLOW_TREE_PASSES; pass++)); do
  to=${stage}_tree_$pass
  echo "eco_tree.sh: $count clock tree pins over the limit after $from; pass $pass to $to"
  FLOW_CORNERS=$corners FLOW_ECO_FROM=$from FLOW_ECO_SPEF=$build/$from.spef FLOW_ECO_TO=$to FLOW_ECO_LATER=1 \
    "${openroad[@]}" flow/top/eco_last.tcl
  FLOW_ECO_TO=$to flow/retry.sh "$FLOW_ECO_ROUTE_SESSIONS" "${openroad[@]}" flow/top/eco_route.tcl
  FLOW_EXTRACT_STAGE=$to FLOW_EXTRACT_SPEF=$build/$to.spef "${openroad[@]}" flow/top/extract.tcl
  FLOW_CORNERS=$corners FLOW_ECO_STAGE=$to FLOW_ECO_EARLIER=$earlier "${openroad[@]}" flow/top/eco_summary.tcl
  earlier=$build/reports/${to}_summary.rpt
  count=$(over "$to")
  if [ "$count" -eq 0 ]; then
    cp "$build/$to.odb" "$build/$stage.odb"
    cp "$build/$to.spef" "$build/$stage.spef"
    cp "$build/reports/${to}_clock_tree.rpt" "$build/reports/${stage}_clock_tree.rpt"
    if [ -f "$build/reports/${stage}_summary.rpt" ]; then
      cp "$earlier" "$build/reports/${stage}_summary.rpt"
    fi
    echo "eco_tree.sh: $stage is $to, no clock tree pin over the limit"
    exit 0
  fi
  from=$to
done
echo "eco_tree.sh: $count clock tree pins still over the limit after $FLOW_TREE_PASSES passes on $stage" >&2
exit 1
