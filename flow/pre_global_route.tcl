# before global routing: the detailed placer's reach for the repair passes
# The resizer drops a few wire buffers over a macro, more than the placer's
# default 100 rows from a legal row, so the reach placement uses serves
# here too. ORFS calls detailed_placement without arguments in this stage.
rename detailed_placement marg_detailed_placement_stock
proc detailed_placement {args} {
  if {[llength $args] == 0} {
    set args [list -max_displacement {500 400}]
  }
  marg_detailed_placement_stock {*}$args
}
