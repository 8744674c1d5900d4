#!/usr/bin/env bash
# usage: flow/top/eco_last.sh, with the ECO stage's settings in the environment and FLOW_BUILD_DIR (the top's build
# folder), FLOW_THREADS, FLOW_ECO_PASSES and FLOW_ECO_ROUTE_SESSIONS besides
#
# The last ECO round, run as passes. Each pass repairs on the parasitics extracted from the pass before it (the
# first on those of 5_3_eco), is routed, extracted and summarized at every corner. A pass's changed nets are timed
# on estimated wires, and the first pass on the fifth run's layout read +10.0 ps of hold at FF on estimates and
# -1.5 ps once extracted (a scan path whose capture leaf driver the pass had moved), so another pass follows while
# the extracted figures miss setup, hold, slew or capacitance, or a clock tree pin is over its limit, at most
# FLOW_ECO_PASSES in all. The last pass's
# database, parasitics and summary become those of 5_3_eco_3.
set -euo pipefail
build=$FLOW_BUILD_DIR
openroad=(openroad -exit -no_init -threads "$FLOW_THREADS")
corners='SS TT FF'

# 0 when the summary's extracted figures after the given pass miss nothing
missing() {
  awk -v stage="$2" '
    $0 == "after " stage ", extracted" { found = 1; next }
    found && /^(setup|hold) wns/ { seen++; if ($4 + 0 < 0) miss = 1 }
    found && /^(slew|cap) pins/ { seen++; if ($3 + 0 > 0) miss = 1 }
    found && /^clock tree pins [0-9]+, over [0-9.]+ ps [0-9]+$/ { tree = 1; if ($NF + 0 > 0) miss = 1 }
    END { if (!found || seen < 8 || !tree) { print "eco_last.sh: no extracted figures after " stage > "/dev/stderr"; exit 2 }
          exit miss ? 0 : 1 }' "$1"
}

from=5_3_eco
spef=$build/5_3_eco.spef
earlier=$build/reports/5_3_eco_summary.rpt
for ((pass = 1; pass <= FLOW_ECO_PASSES; pass++)); do
  to=5_3_eco_3_$pass
  echo "eco_last.sh: pass $pass, from $from to $to"
  FLOW_CORNERS=$corners FLOW_ECO_FROM=$from FLOW_ECO_SPEF=$spef FLOW_ECO_TO=$to "${openroad[@]}" flow/top/eco_last.tcl
  FLOW_ECO_TO=$to flow/retry.sh "$FLOW_ECO_ROUTE_SESSIONS" "${openroad[@]}" flow/top/eco_route.tcl
  FLOW_EXTRACT_STAGE=$to FLOW_EXTRACT_SPEF=$build/$to.spef "${openroad[@]}" flow/top/extract.tcl
  FLOW_CORNERS=$corners FLOW_ECO_STAGE=$to FLOW_ECO_EARLIER=$earlier "${openroad[@]}" flow/top/eco_summary.tcl
  earlier=$build/reports/${to}_summary.rpt
  status=0
  missing "$earlier" "$to" || status=$?
  if [ $status -eq 1 ]; then
    echo "eco_last.sh: pass $pass misses nothing once extracted"
    break
  elif [ $status -ne 0 ]; then
    exit $status
  fi
  echo "eco_last.sh: pass $pass still misses once extracted"
  from=$to
  spef=$build/$to.spef
done

cp "$build/$to.odb" "$build/5_3_eco_3.odb"
cp "$build/$to.spef" "$build/5_3_eco_3.spef"
cp "$earlier" "$build/reports/5_3_eco_3_summary.rpt"
for report in setup_SS setup_TT setup_FF hold_SS hold_TT hold_FF electrical; do
  cp "$build/reports/${to}_$report.rpt" "$build/reports/5_3_eco_3_$report.rpt"
done
echo "eco_last.sh: 5_3_eco_3 is pass $pass of at most $FLOW_ECO_PASSES"
# the stage ends with every clock tree pin within the limit on its extracted wires, or fails
flow/top/eco_tree.sh 5_3_eco_3 "$build/reports/5_3_eco_3_summary.rpt"
