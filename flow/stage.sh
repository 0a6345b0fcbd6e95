#!/usr/bin/env bash
# Run one flow stage when the content of its inputs has changed.
# Usage: flow/stage.sh STAGE   (synth, floorplan, place, cts, route, eco, final)
set -euo pipefail

stage=$1
root=$(cd "$(dirname "$0")/.." && pwd)
build=${MARG_FLOW_BUILD:-$root/build/flow}
results=$build/results/asap7/marg/base
mkdir -p "$build/stamps"

orfs() {
  make --no-print-directory -C "$FLOW_HOME" \
    DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" FLOW_VARIANT=base \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R" "$@"
}

# No stage reads constraints/shift.sdc: sign-off, the own checks and the views do.
common="flow/config.mk flow/design_files.py flow/stage.sh constraints/flow.sdc constraints/func.sdc constraints/marg_common.tcl"
case $stage in
  synth)     previous=;          inputs="$common flow/synth_canonicalize.tcl $(cd "$root" && flow/design_files.py | tr ' ' '\n' | sed "s|^$root/||")"
             steps="clean_synth synth";  result=1_synth.odb;  saved=synth.odb ;;
  floorplan) previous=synth;     inputs="$common flow/post_floorplan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl"
             steps="do-floorplan";       result=2_floorplan.odb; saved=floorplan.odb ;;
  place)     previous=floorplan; inputs="$common flow/io_pins.tcl flow/scan_stitch.tcl"
             steps="do-place";           result=3_place.odb;  saved=placed.odb ;;
  cts)       previous=place;     inputs="$common flow/pre_cts.tcl flow/post_cts.tcl"
             steps="do-cts";             result=4_cts.odb;    saved=cts.odb ;;
  route)     previous=cts;       inputs="$common flow/pre_global_route.tcl"
             steps="do-route";           result=5_route.odb;  saved=route.odb ;;
  eco)       previous=route;     inputs="$common flow/eco.tcl flow/clock_eco.tcl flow/pre_final_report.tcl"
             steps="run RUN_SCRIPT=$root/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco"; result=5_route.odb; saved=eco.odb ;;
  final)     previous=eco;       inputs="$common flow/pre_final_report.tcl"
             steps="do-finish do-gds";          result=6_final.odb;  saved=final.odb ;;
  *) echo "unknown stage $stage" >&2; exit 2 ;;
esac

# The stamp holds a digest of every input file and of the previous stage's stamp.
digest=$( (cd "$root" && sha256sum $inputs; [ -z "$previous" ] || cat "$build/stamps/$previous") | sha256sum | cut -d' ' -f1)
stamp=$build/stamps/$stage
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ -f "$build/$saved" ]; then
  echo "$stage: inputs unchanged, keeping $build/$saved"
  exit 0
fi

rm -f "$stamp"
# The ECO starts from the routed database each time, and the final stage
# from the ECO's.
[ "$stage" != eco ] || cp "$build/route.odb" "$results/5_route.odb"
[ "$stage" != final ] || cp "$build/eco.odb" "$results/5_route.odb"
orfs $steps
cp "$results/$result" "$build/$saved"
[ "$stage" != synth ] || cp "$results/1_2_yosys.v" "$build/synth.v"
echo "$digest" > "$stamp"
