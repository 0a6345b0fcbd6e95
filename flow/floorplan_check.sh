#!/usr/bin/env bash
# Floorplan and scan check of a placed marg database against the floorplan rules and the flow settings.
# Usage: flow/floorplan_check.sh PLACED.odb
#        flow/floorplan_check.sh --expect-failure CASE.tcl   (CASE.tcl breaks the placed database first)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/flow

expect_failure=0
mutate=
database=
if [ "${1:-}" = "--expect-failure" ]; then
  expect_failure=1
  mutate=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  database=${MARG_CHECK_BASE:-$build/placed.odb}
else
  database=$1
fi
[ -f "$database" ] || { echo "floorplan check: no database $database" >&2; exit 1; }

orfs_var() {
  local value
  value=$(make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$build" \
    FLOW_VARIANT=base "print-$1" | sed -n "s/^$1: //p")
  [ -n "$value" ] || { echo "floorplan check: flow setting $1 is empty" >&2; exit 1; }
  echo "$value"
}

export MARG_ROOT=$root MARG_SDC=$root/constraints/func.sdc MARG_CHECK_DB=$database MARG_CHECK_MUTATE=$mutate
export MARG_CHECK_LIBS=$(orfs_var SLOW_LIB_FILES)
export MARG_DIE_AREA=$(orfs_var DIE_AREA)
export MARG_MIN_ROUTING_LAYER=$(orfs_var MIN_ROUTING_LAYER)
export MARG_MAX_ROUTING_LAYER=$(orfs_var MAX_ROUTING_LAYER)

log=$build/floorplan_check${mutate:+_bad}.log
set +e
openroad -no_init -exit "$root/scripts/ci_floorplan_check.tcl" > "$log" 2>&1
status=$?
set -e
grep -E '^(ok  |FAIL|floorplan check:)' "$log" || true

if ! grep -q '^floorplan check:' "$log"; then
  echo "floorplan check: did not finish, see $log" >&2
  exit 1
fi
if [ $expect_failure = 1 ]; then
  if [ $status = 1 ] && grep -q '^FAIL' "$log"; then
    echo "floorplan check: the bad case failed as expected"
    exit 0
  fi
  echo "floorplan check: the bad case passed, so the check is blind" >&2
  exit 1
fi
exit $status
