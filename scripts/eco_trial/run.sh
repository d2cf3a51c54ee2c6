#!/bin/bash
# Trial of the routed ECO (flow/routed_eco.tcl) on a small routed block, at one thread and
# under a 3 GB memory cap, so that it can run beside the partitions' routes.
# The block is the flow's gcd example, routed at a 1,000 ps clock. The ECO then sees a
# 1,190 ps clock with 80 ps of hold uncertainty, so that setup and hold both fail on the
# routed wires. Each database is timed on its own extraction before and after.
# Usage: scripts/eco_trial/run.sh WORK_DIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=$(mkdir -p "$1" && cd "$1" && pwd)
ulimit -v 3000000
export ECO_TRIAL_DIR=$work
sed 's/period 310/period 1000/' "$FLOW_HOME/designs/asap7/gcd/constraint.sdc" > "$work/flow.sdc"
{ sed 's/period 310/period 1190/' "$FLOW_HOME/designs/asap7/gcd/constraint.sdc"
  echo 'set_clock_uncertainty -hold 80 [all_clocks]'; } > "$work/eco.sdc"
# The trial block has no scan_en, so its cut on that port's paths is left out.
mkdir -p "$work/eco"
sed '/get_ports scan_en/d' "$project/flow/routed_eco.tcl" > "$work/eco/routed_eco.tcl"
cp "$project/flow/eco_extract.tcl" "$work/eco/"
orfs() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$here/config.mk" \
    WORK_HOME="$work/flow" NUM_CORES=1 "$@"
}
results=$work/flow/results/asap7/gcd/base
orfs "$results/5_2_route.odb" > "$work/route.log" 2>&1
mv "$results/5_2_route.odb" "$results/5_2_route_pre_eco.odb"
export MDET_SDC=$work/eco.sdc
orfs run RUN_SCRIPT="$work/eco/routed_eco.tcl" RUN_LOG_NAME_STEM=5_2_eco > "$work/eco.log" 2>&1
for odb in 5_2_route_pre_eco.odb 5_2_route.odb; do
  TRIAL_ODB=$odb orfs run RUN_SCRIPT="$here/timing.tcl" RUN_LOG_NAME_STEM=trial_${odb%.odb} 2>&1 \
    | grep '^trial:'
done
grep -E '^eco:|DRT-0199' "$work/eco.log" | tail -n 3
