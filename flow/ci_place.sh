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
# The shift path check on one clock gate ahead of two scan flops: with
# scan_en held at the port no rising edge passes the gate.
gate_case=tests/cases/shift_gate
gate_libs=""
for group in SEQ_LVT_SS_nldm_220123.lib AO_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz; do
  gate_libs="$gate_libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group"
done
gate_check() {
  MARG_CHECK_LIBS=$gate_libs MARG_CHECK_NETLIST=$gate_case/shift_gate.v MARG_CHECK_TOP=shift_gate \
    MARG_SDC=$gate_case/$1.sdc MARG_SCAN_IN=si MARG_SCAN_OUT=so sta -no_splash -exit scripts/shift_paths.tcl 2>&1
}
gate_check pin_case | grep '^shift paths: PASS' ||
  { echo "ci: FAIL the shift path check rejects the gate case with scan_en held on the flops"; exit 1; }
{ gate_check port_case || true; } | grep '^shift paths: FAIL .* no timed path' | cut -c1-160 ||
  { echo "ci: FAIL the shift path check passes the gate case with scan_en held at the port"; exit 1; }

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

# The shift path checks and the floorplan checks run beside the early
# sign-off, each into its own log, and are judged after it.
shift_paths() {
  MARG_CHECK_LIBS=$(orfs_var SLOW_LIB_FILES) MARG_CHECK_DB=$placed MARG_ROOT=$root MARG_SDC=$root/$1 \
    openroad -no_init -threads 4 -exit scripts/shift_paths.tcl > "$reports/$2.log" 2>&1
}
shift_paths constraints/shift.sdc shift_paths & shift_good=$!
shift_paths tests/cases/shift_port_case.sdc shift_paths_bad & shift_bad=$!
flow/floorplan_check.sh "$placed" > "$reports/floorplan_good.txt" 2>&1 & floorplan_good=$!
MARG_CHECK_BASE=$placed flow/floorplan_check.sh --expect-failure tests/cases/floorplan_bad.tcl \
  > "$reports/floorplan_bad.txt" 2>&1 & floorplan_bad=$!

# early sign-off on the placed database
if ! signoff run signoff/marg.toml --early "$placed" --out build/signoff-early; then
  echo "ci: FAIL signoff --early"; failed=1
fi

# every scan port and SI pin timed in shift mode, and the check's bad case
# with scan_en held at the port
if wait $shift_good; then
  grep '^shift paths:' "$reports/shift_paths.log"
  echo "ci: ok   every scan port and SI pin is timed in shift mode"
else
  tail -5 "$reports/shift_paths.log"; echo "ci: FAIL a scan port or SI pin has no timed path in shift mode"; failed=1
fi
if wait $shift_bad; then
  echo "ci: FAIL the shift path check passed with scan_en held at the port"; failed=1
elif grep -q '^shift paths: FAIL .* no timed path' "$reports/shift_paths_bad.log"; then
  grep '^shift paths: FAIL' "$reports/shift_paths_bad.log" | cut -c1-160
  echo "ci: ok   the shift path check rejects scan_en held at the port"
else
  tail -5 "$reports/shift_paths_bad.log"; echo "ci: FAIL the shift path check stopped on its bad case"; failed=1
fi

# floorplan and scan targets, and the check's own bad case
wait $floorplan_good || failed=1
cat "$reports/floorplan_good.txt"
wait $floorplan_bad || failed=1
cat "$reports/floorplan_bad.txt"

echo "ci: physical checks took $(( ($(date +%s) - started) / 60 )) min in all"
exit $failed
