# SRAM clocks ahead of the registers
#
# The tree builder balances each SRAM's gated clock against the registers.
# We move the clock gate's input up the tree, to the buffer level whose
# arrival brings the macro's clock pin nearest 50 ps ahead of the registers'
# mean at the slow corner. The macros' derated 55 ps of hold is then met
# mostly by skew, and macro-to-macro paths keep their skew.

set macro_lead 50.0
set corner slow

# Midpoint of the early and late arrival of clk's rising edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 130 "no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc register_mean {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set block [ord::get_db_block]
set mean [register_mean $corner]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst
}]

foreach inst $macros {
  # The tree may have buffered the gated clock
  set macro_clock [$inst findITerm clk]
  set gate [[[$macro_clock getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 131 "[$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set gate_at [clock_arrival [pin_of $gate_clock] $corner]
  set gate_delay [expr {[clock_arrival [pin_of $macro_clock] $corner] - $gate_at}]
  set target [expr {$mean - $macro_lead - $gate_delay}]

  # Candidates: the gate's own net, then the input net of each buffer above it
  set net [$gate_clock getNet]
  set best $net
  set best_gap [expr {abs($gate_at - $target)}]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set input [$buffer findITerm A]
    set net [$input getNet]
    set gap [expr {abs([clock_arrival [pin_of $input] $corner] - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }

  if {$best ne [$gate_clock getNet]} {
    set old [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $best
    # A tree buffer left with no load goes
    while {[llength [$old getITerms]] == 1 && [[lindex [$old getITerms] 0] isOutputSignal]} {
      set buffer [[lindex [$old getITerms] 0] getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $above
    }
  }
}

# Lead of each macro clock pin at both corners, for the log
estimate_parasitics -placement
foreach corner_name {slow fast} {
  set corner_mean [register_mean $corner_name]
  foreach inst $macros {
    set lead [expr {$corner_mean - [clock_arrival [pin_of [$inst findITerm clk]] $corner_name]}]
    puts [format "Macro clock %-5s %-40s %5.1f ps ahead of the registers' mean %.1f ps" \
      $corner_name [$inst getName] $lead $corner_mean]
  }
}
