# Port buffers, after the first global placement and after the repair that
# follows the clock tree
#
# Timing-driven global placement and timing repair can take out the buffer
# that buffer_ports put behind a port, and leave the port on logic. Each
# signal port that meets logic directly gets a buffer of its own again,
# placed at the port and kept from later repair. Clock ports are the tree's,
# and the scan ports have buffers from the scan scripts.

set block [ord::get_db_block]
set db [ord::get_db]
set port_master [$db findMaster BUFx3_ASAP7_75t_SL]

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

set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[lsearch -exact $clock_ports $name] >= 0 || [string match scan_* $name]} {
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
    if {[llength $inputs] == 0 || ([llength $inputs] == 1 && [is_buffer [lindex $inputs 0]])} {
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
