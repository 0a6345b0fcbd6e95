#!/usr/bin/env bash
# Early IR on the placed database: bump points from the floorplan, solve, summary per rail.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/flow
out=$build/ir
mkdir -p "$out"

orfs_var() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" \
    FLOW_VARIANT=base "print-$1" | sed "s/^$1: //"
}

export MARG_ROOT=$root MARG_SDC=$root/constraints/func.sdc
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export MARG_TYPICAL_LIBS="$(orfs_var TC_NLDM_LIB_FILES) $(orfs_var MACRO_LIBS)"
export MARG_IR_DB=${1:-$build/placed.odb} MARG_IR_DIR=$out MARG_BUMPS_DIR=$build/bumps

openroad -no_init -threads 8 -exit "$root/flow/ir_early.tcl" > "$out/ir_early.log" 2>&1
python3 "$root/flow/ir_summary.py" "$out" 0.7 2.4
