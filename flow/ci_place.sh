#!/usr/bin/env bash
# CI for the physical flow: a clean run through placement, the tool reports,
# early sign-off of the placed database, and the floorplan and scan check.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
# a build of its own, so that CI never disturbs the working flow's results
export MARG_FLOW_BUILD=${MARG_FLOW_BUILD:-$root/build/flow/ci}
build=$MARG_FLOW_BUILD
cd "$root"

started=$(date +%s)
rm -rf "$build"
mkdir -p "$build"
flow/stage.sh synth
flow/stage.sh floorplan

# CI judges structure and constraints, not timing, so global placement runs
# without its timing-driven passes to stay inside the CI budget. Legalization
# follows, because supply connection and the keep-out are judged on cells in rows.
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" FLOW_VARIANT=base \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R" GPL_TIMING_DRIVEN=0 \
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp
placed=$build/placed.odb
cp "$build/results/asap7/marg/base/3_5_place_dp.odb" "$placed"
echo "ci: flow through placement took $(( ($(date +%s) - started) / 60 )) min"

# tool reports on the placed database
reports=$build/reports/ci
mkdir -p "$reports"
orfs_var() {
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" \
    FLOW_VARIANT=base "print-$1" | sed -n "s/^$1: //p"
}
MARG_CHECK_LIBS=$(orfs_var SLOW_LIB_FILES) MARG_CHECK_DB=$placed MARG_CI_REPORTS=$reports \
  MARG_ROOT=$root MARG_SDC=$root/constraints/func.sdc \
  openroad -no_init -threads 8 -exit flow/place_checks.tcl > "$reports/place_checks.log" 2>&1

failed=0
report() {
  local file=$reports/$1
  if [ ! -f "$file" ]; then
    echo "ci: FAIL report $1 is missing"; failed=1; return 1
  fi
}
if report sdc_read.rpt; then
  if grep -E 'ERROR|\[WARNING STA-[0-9]+\].*(not found|matches nothing|no .* objects)' "$reports/sdc_read.rpt"; then
    echo "ci: FAIL a constraint matches nothing"; failed=1
  elif ! grep -q 'marg SDC: .* synchronizer first stages' "$reports/sdc_read.rpt"; then
    echo "ci: FAIL the SDC did not finish its crossing queries"; failed=1
  else
    echo "ci: ok   every constraint matches"
  fi
fi
if report check_setup.rpt; then
  if grep -q . "$reports/check_setup.rpt"; then
    head -20 "$reports/check_setup.rpt"
    echo "ci: FAIL check_setup found unconstrained endpoints or clocking faults"; failed=1
  else
    echo "ci: ok   check_setup clean"
  fi
fi
if report check_placement.rpt; then
  if grep -q 'check_placement: clean' "$reports/check_placement.rpt"; then
    echo "ci: ok   placement legal"
  else
    tail -5 "$reports/check_placement.rpt"; echo "ci: FAIL illegal placement"; failed=1
  fi
fi
if report macros.rpt; then
  if grep -q '^macros: legal' "$reports/macros.rpt"; then
    echo "ci: ok   macros legal"
  else
    cat "$reports/macros.rpt"; echo "ci: FAIL illegal macro"; failed=1
  fi
fi
for net in VDD VSS; do
  if report "check_power_grid_$net.rpt"; then
    if grep -q "check_power_grid $net: clean" "$reports/check_power_grid_$net.rpt"; then
      echo "ci: ok   $net grid connected"
    else
      tail -5 "$reports/check_power_grid_$net.rpt"; echo "ci: FAIL unconnected supply on $net"; failed=1
    fi
  fi
done

# early sign-off on the placed database
if ! signoff run signoff/marg.toml --early "$placed" --out build/signoff-early; then
  echo "ci: FAIL signoff --early"; failed=1
fi

# floorplan and scan targets, and the check's own bad case
flow/floorplan_check.sh "$placed" || failed=1
MARG_CHECK_BASE=$placed flow/floorplan_check.sh --expect-failure tests/cases/floorplan_bad.tcl || failed=1

echo "ci: physical checks took $(( ($(date +%s) - started) / 60 )) min in all"
exit $failed
