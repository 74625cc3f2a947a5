# Outline from the synthesized netlist: 1.6 wide to 1 high, 54% utilization

set utilization 0.54
set aspect 1.6
set margin 2.16
set site_width 0.054
set row_height 0.27

# Cells and macros, counted as the floorplan counts them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Core height such that the die, core plus margins, keeps the aspect
set width_excess [expr {2 * $margin * ($aspect - 1)}]
set core_height [expr {(-$width_excess + sqrt($width_excess * $width_excess + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "Outline from this netlist: die %.3f x %.3f um" $die_width $die_height]

# Since RTL freeze the outline is fixed, and the netlist's own only reported
if {[info exists ::env(ORT_FROZEN_DIE)]} {
  lassign $::env(ORT_FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
      || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    utl::error FLW 101 "frozen die $die_width x $die_height um leaves a core off the row and site grid"
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
