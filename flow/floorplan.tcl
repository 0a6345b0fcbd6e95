# marg floorplan: macros, channels, keep-out and row blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc find_macro {block master_name wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no $master_name inside $wrapper"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set site_width 0.054
set row_height 0.27
set channel 14.04
set back_gap 4.05
set keepout 30.0

# HB row along the north edge, R180 and MX pairs facing across their channels.
# The mirror about the horizontal axis puts each HB clock pin at the south
# end of its pin edge, next to the rows under the row, since the channels have
# no rows and a clock gate could otherwise be no nearer than 85 um.
set sram_width 16.72
set sram_height 84.0
set hb_y [snap [expr {$core_top - $sram_height}] $row_height]
if {$hb_y + $sram_height > $core_top} {
  set hb_y [expr {$hb_y - $row_height}]
}
set x $core_left
foreach {name orient gap_after} [list u_hb0 R180 $channel u_hb1 MX $back_gap u_hb2 R180 $channel u_hb3 MX $back_gap u_hb4 R180 $channel] {
  set inst [find_macro $block fakeram_256x128 $name]
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $hb_y] -orientation $orient
  set hb_x($name) [snap $x $site_width]
  set x [expr {$x + $sram_width + $gap_after}]
}
set hb_row_end [expr {$x - $channel}]

# DB pair against the east edge, below the keep-out
set db_top [expr {$die_top - $keepout - 2 * $row_height}]
set db_y [snap [expr {$db_top - $sram_height}] $row_height]
if {$db_y + $sram_height > $db_top} {
  set db_y [expr {$db_y - $row_height}]
}
set db1_x [snap [expr {$core_right - $sram_width}] $site_width]
if {$db1_x + $sram_width > $core_right} {
  set db1_x [expr {$db1_x - $site_width}]
}
set db0_x [snap [expr {$db1_x - $channel - $sram_width}] $site_width]
place_macro -macro_name [[find_macro $block fakeram_256x128 u_db1] getName] -location [list $db1_x $db_y] -orientation R0
place_macro -macro_name [[find_macro $block fakeram_256x128 u_db0] getName] -location [list $db0_x $db_y] -orientation R0

# GR upright under the HB row between the HB2/HB3 and HB4 channels, pins facing west
# Turned to face down, its M4 pins at 96 nm pitch stood across M4's preferred
# direction, and detailed routing stalled there with about 920 violations.
set gr [find_macro $block fakeregfile_64x64 u_gr]
set gr_width [expr {[[$gr getMaster] getWidth] / double($dbu)}]
set gr_height [expr {[[$gr getMaster] getHeight] / double($dbu)}]
set span_left $hb_x(u_hb3)
set span_right [expr {$hb_x(u_hb4) + $sram_width}]
set gr_x [snap [expr {($span_left + $span_right - $gr_width) / 2}] $site_width]
set gr_y [snap [expr {$hb_y - 2.16 - $gr_height}] $row_height]
place_macro -macro_name [$gr getName] -location [list $gr_x $gr_y] -orientation R0

# keep-out for the SoC's process and thermal monitor
set keepout_box [list [expr {$die_right - $keepout}] [expr {$die_top - $keepout}] $die_right $die_top]
set keepout_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach level {1 2 3 4 5 6 7 8 9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] {*}$keepout_dbu
}

# Row segments under 14 um beside a macro get no tap, and the channels between
# facing pin edges carry the macros' wiring, so both are blocked. Without the
# blockage the global placer fills the rowless channels and legalization fails.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lappend obstacles $keepout_dbu
set min_row [expr {round(($channel + 1.0) * $dbu)}]
set blocked {}
foreach obstacle $obstacles {
  lassign $obstacle left bottom right top
  if {$obstacle eq $keepout_dbu} {
    continue
  }
  set nearest_left [$core xMin]
  set nearest_right [$core xMax]
  foreach other $obstacles {
    lassign $other other_left other_bottom other_right other_top
    if {$other eq $obstacle || $other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$other_right <= $left && $other_right > $nearest_left} {
      set nearest_left $other_right
    }
    if {$other_left >= $right && $other_left < $nearest_right} {
      set nearest_right $other_left
    }
  }
  if {$left > $nearest_left && $left - $nearest_left < $min_row} {
    dict set blocked [list $nearest_left $bottom $left $top] 1
  }
  if {$nearest_right > $right && $nearest_right - $right < $min_row} {
    dict set blocked [list $right $bottom $nearest_right $top] 1
  }
}
# HB4's own channel, east of its pin edge
set hb4 [[find_macro $block fakeram_256x128 u_hb4] getBBox]
dict set blocked [list [$hb4 xMax] [$hb4 yMin] [expr {[$hb4 xMax] + round($channel * $dbu)}] [$hb4 yMax]] 1

foreach box [dict keys $blocked] {
  odb::dbBlockage_create $block {*}$box
}
puts "floorplan: [dict size $blocked] channels and narrow row segments blocked beside macros"

# Cut the rows at every blockage; tapcell only cuts them at macros, and an
# endcap left inside a blockage fails legalization.
set site [[lindex [$block getRows] 0] getSite]
set cut 0
foreach box [concat [list $keepout_dbu] [dict keys $blocked]] {
  lassign $box box_left box_bottom box_right box_top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_bottom || [$row_box yMin] >= $box_top || [$row_box xMax] <= $box_left || [$row_box xMin] >= $box_right} {
      continue
    }
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_right [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($box_left - $origin_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_origin [expr {$origin_x + (($box_right - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_right - $east_origin) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block "${name}_east" $site $east_origin $origin_y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut
  }
}
puts "floorplan: $cut rows cut at the keep-out and the blockages"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-14s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
