#!/usr/bin/env bash
# Hand-off views of the routed block: flow/views.sh [gds netlist spef lib lef]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=${MARG_RESULTS:-$root/build/flow/results/asap7/marg/base}
views=${MARG_VIEWS_DIR:-$root/build/views}
odb=${MARG_VIEWS_ODB:-$results/6_final.odb}
# The views take the constraints of the block's modes, a Liberty view of
# each mode at each corner: marg_<corner>.lib of the functional mode and
# marg_<corner>_shift.lib of scan shift. The flow's own SDC leaves the scan
# enable free and is not for a parent.
constraints=${MARG_VIEWS_CONSTRAINTS:-$root/constraints}
modes="func shift"
# ASAP7 has one set of extraction rules, so both corners read the flow's
# single SPEF. An empty MARG_VIEWS_SPEF estimates parasitics from placement,
# for trials on a database that is not routed yet.
spef=${MARG_VIEWS_SPEF-$results/6_final.spef}
selected=${*:-gds netlist spef lib lef}

fail() {
  echo "views: $*" >&2
  exit 1
}

need() {
  for file in "$@"; do
    [ -s "$file" ] || fail "$file is missing"
  done
}

# inputs of every selected view, before anything is written
for view in $selected; do
  case $view in
    gds) need "$results/6_final.gds" ;;
    netlist) need "$results/6_final.v" ;;
    spef) need "$results/6_final.spef" ;;
    lib) need "$odb" "$constraints/func.sdc" "$constraints/shift.sdc"; [ -z "$spef" ] || need "$spef" ;;
    lef) need "$odb" ;;
    *) echo "views: unknown view $view" >&2; exit 2 ;;
  esac
done
command -v openroad > /dev/null || fail "openroad is not on the path"
mkdir -p "$views/logs"

for view in $selected; do
  case $view in
    gds) cp "$results/6_final.gds" "$views/marg.gds" ;;
    netlist) cp "$results/6_final.v" "$views/marg.v" ;;
    spef) cp "$results/6_final.spef" "$views/marg.spef" ;;

    lib)
      for mode in $modes; do
        suffix=${mode/#func/}
        suffix=${suffix:+_$suffix}
        for corner in slow fast; do
          key=${corner^^}_LIB_FILES
          libs=$(make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
            WORK_HOME="$root/build/flow" FLOW_VARIANT=base "print-$key" | sed -n "s/^$key: //p")
          [ -n "$libs" ] || fail "no $corner corner libraries"
          name=marg_$corner$suffix
          log=$views/logs/lib_$corner$suffix.log
          raw=$views/logs/${name}_raw.lib
          rm -f "$raw" "$views/$name.lib"
          MARG_ROOT=$root PLATFORM_DIR=$FLOW_HOME/platforms/asap7 MARG_VIEWS_NAME=$name MARG_VIEWS_LIBS=$libs \
            MARG_VIEWS_ODB=$odb MARG_VIEWS_SDC=$constraints/$mode.sdc MARG_VIEWS_SPEF=$spef MARG_VIEWS_OUT=$views \
            MARG_VIEWS_WORK=$views/logs \
            openroad -no_init -threads 4 -exit "$root/flow/views.tcl" > "$log" 2>&1 ||
            fail "the $corner $mode Liberty view failed, see $log"
          grep '^views:' "$log"
          die=$(sed -n 's/^views: die \([0-9.]*\) \([0-9.]*\)$/\1 \2/p' "$log")
          [ -n "$die" ] || fail "no die size in $log"
          # shellcheck disable=SC2086
          grep -qxF "views: wrote $raw" "$log" || fail "the $corner $mode session did not write $raw, see $log"
          "$root/flow/views_lib.py" finish "$raw" "$views/$name.lib" --die $die ||
            fail "the $corner $mode Liberty view could not be finished"
        done
        # the constraints as the slow view read them, without drivers
        cp "$views/logs/marg_slow${suffix}_read.sdc" "$views/marg_$mode.sdc"
      done
      ;;

    lef)
      log=$views/logs/lef.log
      MARG_VIEWS_ODB=$odb MARG_VIEWS_LEF=$views/marg.lef \
        openroad -no_init -threads 4 -exit "$root/flow/views_lef.tcl" > "$log" 2>&1 ||
        fail "the LEF failed, see $log"
      grep '^views:' "$log"
      # The SoC places its monitor in the keep-out, so the abstract leaves it open.
      keepout=$(sed -n 's/^views: keep-out \([0-9. ]*\)$/\1/p' "$log")
      [ -n "$keepout" ] || fail "no keep-out in $log"
      mv "$views/marg.lef" "$views/logs/marg_raw.lef"
      # shellcheck disable=SC2086
      "$root/flow/views_lef.py" cut "$views/logs/marg_raw.lef" "$views/marg.lef" --keep-out $keepout ||
        fail "the keep-out could not be cut out of the LEF"
      # shellcheck disable=SC2086
      "$root/flow/views_lef.py" check "$views/marg.lef" --keep-out $keepout || fail "$views/marg.lef is not a usable abstract"
      ;;
  esac
done

# the Liberty views against each other and against the abstract
case " $selected " in
  *" lib "*|*" lef "*)
    # ports that must have timing arcs: the streams in the functional
    # views, every scan input and output in the shift views
    for suffix in "" _shift; do
      if [ -z "$suffix" ]; then timed=(s_axis_ m_axis_); else timed=('scan_in[' 'scan_out['); fi
      need "$views/marg_slow$suffix.lib" "$views/marg_fast$suffix.lib" "$views/marg.lef"
      "$root/flow/views_lib.py" check --slow "$views/marg_slow$suffix.lib" --fast "$views/marg_fast$suffix.lib" \
        --lef "$views/marg.lef" "${timed[@]/#/--arcs-on=}" ||
        fail "the Liberty views${suffix:+ of shift} do not match each other or the abstract"
    done
    ;;
esac
ls -l "$views"
