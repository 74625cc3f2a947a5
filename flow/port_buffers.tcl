# Port buffers, after the first global placement and after the repair that
# follows the clock tree
#
# Timing-driven global placement and timing repair can take out the buffer
# that buffer_ports put behind a port, and leave the port on logic. Each
# signal port that meets logic directly gets a buffer of its own again,
# placed at the port and kept from later repair. Clock ports are the tree's,
# and the scan outputs have buffers from the scan scripts.
#
# An input's wire up to its first cell is a load that its timing view can
# only give as a pin capacitance, while the block's own timing sees its
# resistance shield the driver, so a long one sets the view's input slacks
# apart from the block's. Global placement puts buffer_ports's buffer
# anywhere along the way to the logic, up to 166 um from the pin on this
# netlist. So an input's one buffer or inverter is kept from later repair
# too, and moved to the pin where it lies further than port_buffer_reach
# from it.
# Scan inputs count too, since the stitching joins each to its chain's first
# flop wherever that lies.

set block [ord::get_db_block]
set db [ord::get_db]
set port_master [$db findMaster BUFx3_ASAP7_75t_SL]
set port_buffer_reach [expr {10 * [$block getDbUnitsPerMicron]}]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Manhattan distance from the middle of a port's shape to an instance pin
proc pin_distance {bterm iterm} {
  set box [$bterm getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  }
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

set buffered {}
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  if {[string match scan_* $name] && [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set inputs {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }

  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $inputs] == 0} {
      continue
    }
    if {[llength $inputs] == 1 && [is_buffer [lindex $inputs 0]]} {
      set first [lindex $inputs 0]
      set distance [pin_distance $bterm $first]
      if {$distance > $port_buffer_reach} {
        set box [$bterm getBBox]
        [$first getInst] setLocation [$box xMin] [$box yMin]
        [$first getInst] setPlacementStatus PLACED
        lappend moved [format "%s %.1f" $name [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
      }
      [$first getInst] setDoNotTouch 1
      continue
    }
  } elseif {$driver eq "NULL" || ([is_buffer $driver] && [llength $inputs] == 0)} {
    continue
  }

  # New net on the core side; the port keeps its own net
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$label"]
  set inner [odb::dbNet_create $block "port_buffer_${label}_net"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [concat [list $driver] $inputs] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  lappend buffered $name
}
puts "Port buffers put back: [llength $buffered] ([join $buffered {, }])"
puts "Input buffers moved to their pins, with their distance in um before: [llength $moved] ([join $moved {, }])"
