#!/usr/bin/env bash
# Placed timing at the slow corner, grouped by unit: flow/timing_report.sh [PLACED.odb]
# MARG_TIMING_SHOW_PS lists endpoints below that slack too (default 0, the failing ones).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/flow
slow_libs=$(make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" \
  FLOW_VARIANT=base print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$slow_libs" ] || { echo "timing report: no slow corner libraries" >&2; exit 1; }
MARG_TIMING_SHOW_PS=${MARG_TIMING_SHOW_PS:-0} MARG_SLOW_LIBS=$slow_libs MARG_TIMING_DB=${1:-$build/placed.odb} MARG_ROOT=$root MARG_SDC=$root/constraints/func.sdc \
  PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
  openroad -no_init -threads 8 -exit "$root/flow/timing_report.tcl" > "$build/timing_placed.log" 2>&1
sed -n '/^worst slack\|^tns\|endpoints below/,/^worst path/p' "$build/timing_placed.log" | grep -v "^worst path"
grep -q '^endpoints below' "$build/timing_placed.log" || { echo "timing report: did not finish, see $build/timing_placed.log" >&2; exit 1; }
