# Scan chains by placement, after the first global placement

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Scan flops with clock and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst [clock_port $inst] $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 120 "only $flop_count scan flops"
}

# Sixteen strips of equal count from west to east, one chain each. A chain
# takes the clk flops of its strip up the west half and down the east half,
# so it starts and ends near the south edge. The pclk flops of the strip go
# in at the top, so that every chain starts and ends on clk, the clock of
# the scan ports.
proc u_turn {members} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 3 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 3 [lrange $members $half end]]
  return [concat $up $down]
}

set flops [lsort -integer -index 2 $flops]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {$index * $flop_count / $chain_count}]
  set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set clk_flops [u_turn [lsearch -all -inline -index 1 -exact $strip clk]]
  set pclk_flops [u_turn [lsearch -all -inline -index 1 -exact $strip pclk]]
  set top [expr {[llength $clk_flops] / 2}]
  set chain [concat [lrange $clk_flops 0 [expr {$top - 1}]] $pclk_flops [lrange $clk_flops $top end]]
  if {[llength $chain] != [llength $strip]} {
    utl::error FLW 121 "strip $index holds flops on clocks other than clk and pclk"
  }

  # The chain ends on a clk flop that is not the first stage of a
  # synchronizer, which samples another clock's register.
  set end [expr {[llength $chain] - 1}]
  while {$end > 0} {
    lassign [lindex $chain $end] inst clock
    set source [source_register [$inst findITerm D]]
    if {$clock eq "clk" && ($source eq "NULL" || [clock_port $source] eq "clk")} {
      break
    }
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list [lindex $chain $end]]]
  }
  lappend chains $chain
}

# Port nets: scan_in[i] feeds chain i; scan_out[i], tied low in the RTL,
# is taken off its tie and driven by the chain's last flop.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 122 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The tie cell and port buffers behind a released output go once they
# drive nothing else.
proc release_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input [first_input $driver]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set definition {}
set lockups 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set previous_net [port_net $block "scan_in\[$index\]"]
  set previous_clock ""
  set previous_inst NULL
  set ordered {}
  foreach member $chain {
    lassign $member inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch on the launching flop's clock, open while that clock
      # is low. It holds the bit through the high phase, so the flop on the
      # other clock still takes it if its own edge comes late.
      set name "scan_lockup_${index}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      set previous_net $latch_net
      lappend ordered "$name ( IN D ) ( OUT Q ) ( BITS 0 )"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_clock $clock
    set previous_inst $inst
    lappend ordered "[$inst getName] ( IN SI ) ( OUT QN )"
  }
  # The last flop's output may also feed the core, so the port gets a
  # buffer of its own.
  release_output $block "scan_out\[$index\]"
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  set box [$previous_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm Y] connect $port_net
  [$block findBTerm "scan_out\[$index\]"] connect $port_net

  puts [format "Scan chain %2d: %d flops" $index [llength $chain]]
  lappend definition "- chain_$index" "  + START PIN scan_in\[$index\]" \
    "  + ORDERED" {*}[lmap entry $ordered {string cat "    " $entry}] \
    "  + STOP PIN scan_out\[$index\] ;"
}

set lengths [lmap chain $chains {llength $chain}]
puts [format "Scan chains: %d flops in %d chains of %d to %d, %d lockup latches" \
  $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups]

# Hand-off: the chains in DEF's SCANCHAINS form
set file [open $::env(RESULTS_DIR)/scan_chains.def w]
puts $file "SCANCHAINS $chain_count ;"
puts $file [join $definition "\n"]
puts $file "END SCANCHAINS"
close $file

source [file join [file dirname [info script]] scan_enable.tcl]

source [file join [file dirname [info script]] port_buffers.tcl]
