#!/usr/bin/env bash
# Hand-off views of the routed block into build/views: GDS, LEF, Liberty a
# corner, netlist, SPEF and SDC. Each Liberty view is written in a session of
# its own, because with several corners loaded the fast view takes the slow
# corner's delays.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=${MARG_RESULTS:-$root/build/flow/results/asap7/marg/base}
work=$(cd "$results/../../../.." && pwd)
views=$root/build/views
mkdir -p "$views"

for file in 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do
  if [ ! -s "$results/$file" ]; then
    echo "views: $results/$file is missing" >&2
    exit 1
  fi
done
cp "$results/6_final.gds" "$views/marg.gds"
cp "$results/6_final.v" "$views/marg.v"
cp "$results/6_final.sdc" "$views/marg.sdc"
cp "$results/6_final.spef" "$views/marg.spef"

for corner in slow fast; do
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" FLOW_VARIANT=base \
    CORNERS="$corner" do-generate_abstract > "$views/abstract_$corner.log" 2>&1
  cp "$results/marg_$corner.lib" "$views/marg_$corner.lib"
done
cp "$results/marg.lef" "$views/marg.lef"
ls -l "$views"
