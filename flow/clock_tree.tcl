# Clock arrivals at the registers, SRAMs and port registers of the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, so that the latencies of the two never mix
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "clock_tree: load one corner, not '$corner'"
}
set mode [file rootname [file tail $::env(MODE_SDC)]]

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

proc must_find {what objects} {
  if {[llength $objects] == 0} {
    error "clock_tree: nothing matches $what"
  }
  return $objects
}

# Midpoint of the early and late arrival of the clock's rising edge
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    error "clock_tree: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

proc instance_name {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The SRAM pattern must find every macro of the database
set macros [must_find "macros $::env(CLOCK_MACROS)" [get_cells $::env(CLOCK_MACROS)]]
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {[llength $macros] != $blocks || $blocks != $::env(CLOCK_MACRO_COUNT)} {
  error "clock_tree: $::env(CLOCK_MACROS) finds [llength $macros] macros, the database holds $blocks,\
    $::env(CLOCK_MACRO_COUNT) are expected"
}

# Registers of each clock. Macros and clock gates are no sinks of the tree,
# and falling-edge registers are counted apart.
set report [open $::env(CLOCK_REPORT) w]
puts $report "== clock arrivals, $mode, $corner corner"
puts $report "Arrival is the midpoint of the early and late arrival of the rising edge at a clock pin, in ps."
puts $report ""
puts $report [format "  %-6s %9s %8s %8s %8s %8s  %s" clock registers min mean max skew "left out"]
set clock_of {}
set clock_pin_of {}
foreach clock {clk pclk tck} {
  set arrivals {}
  foreach pin [must_find "registers of $clock" [all_registers -rise_clock $clock -edge_triggered -clock_pins]] {
    if {[regexp {^(fakeram|ICG)} [get_property [get_cells [instance_name $pin]] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    dict set arrivals $name [arrival $pin $clock]
    dict set clock_of $name $clock
    dict set clock_pin_of [instance_name $pin] $name
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  lassign [statistics [dict values $arrivals]] low mean high
  dict set means $clock $mean
  dict set register_arrivals $clock $arrivals
  puts $report [format "  %-6s %9d %8.1f %8.1f %8.1f %8.1f  %s" $clock [dict size $arrivals] $low $mean $high \
    [expr {$high - $low}] [expr {$falling ? "$falling falling-edge" : ""}]]
}

# SRAM clock pins ahead of the registers
puts $report ""
puts $report "SRAM clock pins. The lead is clk's register mean less the arrival at the macro."
puts $report [format "  %-34s %8s %8s" macro arrival lead]
foreach inst [lsort -dictionary [lmap cell $macros {get_full_name $cell}]] {
  set time [arrival [must_find "the clock pin of $inst" [get_pins -of_objects [get_cells $inst] -filter "name == clk"]] clk]
  puts $report [format "  %-34s %8.1f %8.1f" $inst $time [expr {[dict get $means clk] - $time}]]
}

# Port registers are those whose data comes from an input of the group, or
# whose output reaches an output of the group
puts $report ""
puts $report "Port registers. The spread is max less min, the offset the largest distance from the clock's mean."
puts $report [format "  %-6s %-6s %9s %8s %8s %8s %8s" group clock registers min max spread offset]
foreach group {rsp_ req_ cpl_ rty_ chk_ apb_} {
  set inputs [get_ports -quiet -filter "direction == input" $group*]
  set outputs [get_ports -quiet -filter "direction == output" $group*]
  must_find "ports $group*" [concat $inputs $outputs]
  set members {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set inst [instance_name $pin]
      if {[dict exists $clock_pin_of $inst]} {
        dict set members [dict get $clock_pin_of $inst] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[dict exists $clock_of [get_full_name $pin]]} {
        dict set members [get_full_name $pin] 1
      }
    }
  }
  set names [must_find "registers on the $group* ports" [dict keys $members]]
  set clocks [lsort -unique [lmap name $names {dict get $clock_of $name}]]
  if {[llength $clocks] != 1} {
    error "clock_tree: the $group* registers are clocked by $clocks"
  }
  set arrivals [dict get $register_arrivals $clocks]
  set times [lmap name $names {dict get $arrivals $name}]
  lassign [statistics $times] low - high
  set mean [dict get $means $clocks]
  set offset [expr {max($high - $mean, $mean - $low)}]
  puts $report [format "  %-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $group $clocks [llength $names] $low $high \
    [expr {$high - $low}] $offset]
}
puts $report ""
close $report
