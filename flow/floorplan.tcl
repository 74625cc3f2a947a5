# Macro and pin placement of ort

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Macros by master: home and overflow banks, cache ways
set home_banks {}
set overflow_banks {}
set cache_ways {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram_256x64 {
      if {[string match *overflow* [$inst getName]]} {
        lappend overflow_banks $inst
      } else {
        lappend home_banks $inst
      }
    }
    fakeram_256x128 {
      lappend cache_ways $inst
    }
  }
}
# Bank order follows the index in the instance name
proc by_name {macros} {
  set named [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]]
  return [lmap entry $named {lindex $entry 1}]
}
set home_banks [by_name $home_banks]
set overflow_banks [by_name $overflow_banks]
set cache_ways [by_name $cache_ways]
if {[llength $overflow_banks] != 2 || [llength $cache_ways] != 2 || [llength $home_banks] < 6} {
  utl::error FLW 110 "expected 6 to 10 home banks, 2 overflow banks and 2 cache ways,\
    found [llength $home_banks], [llength $overflow_banks] and [llength $cache_ways]"
}

# Macro sizes and channels. Pin edges face each other across a channel, and
# the channel must leave rows of 14 um or more beside the row halos, or the
# rows get no taps.
set site_width 0.054
set bank_width [expr {double([[[lindex $home_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $home_banks 0] getMaster] getHeight]) / $dbu}]
set way_width [expr {double([[[lindex $cache_ways 0] getMaster] getWidth]) / $dbu}]
set way_height [expr {double([[[lindex $cache_ways 0] getMaster] getHeight]) / $dbu}]
set bank_channel 19.98
set way_channel 23.76

# A row from west to east: pairs of MY (pins east) and R0 (pins west)
# across a channel, pairs back to back, and an odd last macro MY. A macro
# after a channel starts on the site grid; one that abuts the macro before
# it starts where that one ends, on the 1 nm grid. Returns the east edge of
# the row. Hooks are sourced inside a procedure, so the grid is passed in.
proc place_row {macros x y channel origin step} {
  set orient MY
  foreach inst $macros {
    set width [expr {double([[$inst getMaster] getWidth]) / [[$inst getBlock] getDbUnitsPerMicron]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set east [expr {$x + $width}]
    if {$orient eq "MY"} {
      set x [expr {$origin + ceil(($east + $channel - $origin) / $step - 1e-6) * $step}]
      set orient R0
    } else {
      set x $east
      set orient MY
    }
  }
  return $east
}

# South-west: the cache ways; then the south home banks
set south_count [expr {[llength $home_banks] / 2}]
set north_banks [lrange $home_banks 0 end-$south_count]
set south_banks [lrange $home_banks end-[expr {$south_count - 1}] end]
set ways_end [place_row $cache_ways $core_left $core_bottom $way_channel $core_left $site_width]
set south_end [place_row $south_banks $ways_end $core_bottom $bank_channel $core_left $site_width]

# North row, flush with the top edge and clear of the cache ways. It is
# lowered by less than one M4 pitch (48 nm) to put its pins on the tracks.
set north_bottom [expr {floor(($core_top - $bank_height) / 0.048 + 1e-6) * 0.048}]
set north_end [place_row $north_banks $ways_end $north_bottom $bank_channel $core_left $site_width]

# Overflow banks in the east corners, pins west towards the match engine
set overflow_x [expr {$core_right - $bank_width}]
place_macro -macro_name [[lindex $overflow_banks 0] getName] \
  -location [list $overflow_x $north_bottom] -orientation R0 -exact
place_macro -macro_name [[lindex $overflow_banks 1] getName] \
  -location [list $overflow_x $core_bottom] -orientation R0 -exact
# Whichever way the last home bank faces, a channel parts it from the
# overflow bank, whose pins face west.
if {max($south_end, $north_end) > $overflow_x - $bank_channel} {
  utl::error FLW 111 "home banks reach [expr {max($south_end, $north_end)}] um, too close to the overflow banks at $overflow_x um"
}
foreach inst [concat $home_banks $overflow_banks $cache_ways] {
  $inst setPlacementStatus FIRM
}

puts [format "Macros: core %.2f x %.2f um, cache ways to %.2f, south row to %.2f, north row to %.2f, overflow at %.2f" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $ways_end $south_end $north_end $overflow_x]

# Pins. Ports are grouped per bus in bit order; west and east pins stay
# clear of the macros at those edges, since the macros block M1 to M4.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

proc pin_group {names edge begin end} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  set_io_pin_constraint -pin_names $names -group -order
}

set edge_clearance 2.0
set west_low [expr {$core_bottom + $way_height + $edge_clearance}]
set west_high [expr {$die_height - $edge_clearance}]
set west_split [expr {$west_low + 0.62 * ($west_high - $west_low)}]
pin_group [port_names {req_valid req_data[*] req_ready}] left $west_split $west_high
pin_group [port_names {rty_valid rty_data[*] rty_ready}] left $west_low $west_split

set east_low [expr {$core_bottom + $bank_height + $edge_clearance}]
set east_high [expr {$north_bottom - $edge_clearance}]
set east_split [expr {$east_low + 0.55 * ($east_high - $east_low)}]
pin_group [port_names {rsp_valid rsp_data[*] rsp_ready}] right $east_split $east_high
pin_group [port_names {cpl_valid cpl_data[*] cpl_ready}] right $east_low $east_split

pin_group [port_names {chk_req_valid chk_req_data[*] chk_req_ready chk_rsp_valid chk_rsp_data[*] chk_rsp_ready}] \
  bottom $core_left $ways_end
set south_begin $ways_end
set south_finish [expr {$overflow_x - $edge_clearance}]
set south_third [expr {($south_finish - $south_begin) / 3.0}]
pin_group [port_names {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr pclk presetn}] \
  bottom $south_begin [expr {$south_begin + $south_third}]
pin_group [port_names {tck trst_n tms tdi tdo test_mode scan_en}] \
  bottom [expr {$south_begin + $south_third}] [expr {$south_begin + 1.4 * $south_third}]
set scan_pins {}
foreach index [lsort -integer [lmap port [get_ports scan_in[*]] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
pin_group $scan_pins bottom [expr {$south_begin + 1.4 * $south_third}] $south_finish

# Clock and core reset at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$die_width / 2 + 4.0}] $die_height] -force_to_die_boundary

# Every later release keeps the pins where release 1.1 has them, so the
# chip top needs no change. place_pins then only places a port that the
# plan does not name, within its group.
source [file join [file dirname [info script]] pin_plan.tcl]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Floorplan as it starts, before repair and scan, for the floorplan check
write_def $::env(RESULTS_DIR)/2_0_floorplan_start.def
