# Worst paths and the known-risk paths of the final layout, in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session. With both loaded, the clock latencies and the SRAM
# views of the two corners mix.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "paths: load one corner, not '$corner'"
}
set check $::env(PATHS_CHECK)
set side [dict get {setup max hold min} $check]
set mode [file rootname [file tail $::env(MODE_SDC)]]

read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

proc must_find {what objects} {
  if {[llength $objects] == 0} {
    error "paths: nothing matches $what"
  }
  return $objects
}

# Register pins of one module, by name prefix
proc module_pins {prefix kind} {
  must_find "registers $prefix*" [lmap pin [all_registers -edge_triggered $kind] {
    if {![string match $prefix* [get_full_name $pin]]} continue
    set pin
  }]
}

proc instance_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return ""
  }
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Clock arrival at a register or macro clock pin, on the edge that launches
proc clock_arrival {clock_pin clock side} {
  global falling_pins
  set edge [expr {[dict exists $falling_pins [get_full_name $clock_pin]] ? "v" : "^"}]
  set transition [expr {$edge eq "v" ? "f" : "r"}]
  with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
  set pattern "\\($clock \\$edge\\)\[^\\n\]* $transition (\[0-9.-\]+):(\[0-9.-\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "paths: no arrival of $clock $edge at [get_full_name $clock_pin]"
  }
  return [expr {$side eq "max" ? $late : $early}]
}
set falling_pins {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling_pins [get_full_name $pin] 1
}

# Centre of an instance or port, in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {name} {
  global block dbu
  set object [$block findInst $name]
  if {$object eq "NULL"} {
    set object [$block findBTerm $name]
  }
  if {$object eq "NULL"} {
    error "paths: $name is not in the database"
  }
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Launch, cells and wires of a path. A point on the same instance as the
# point before it ends a cell arc, any other point ends a wire. The launch is
# the clock to output of the start register or SRAM, or the arrival at an
# input port, which holds the input delay.
proc path_parts {path_end side} {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set start_instance [instance_name $start]
  set arrival [get_property [lindex $points 0] arrival]
  if {$start_instance eq ""} {
    set kind port
    set launch $arrival
    set start_location [get_full_name $start]
  } else {
    set clock [get_property [get_property $path_end startpoint_clock] name]
    set clock_pin [must_find "a clock pin on $start_instance" \
      [get_pins -of_objects [get_cells $start_instance] -filter "is_register_clock == 1"]]
    set launch_clock [clock_arrival [lindex $clock_pin 0] $clock $side]
    set launch [expr {$arrival - $launch_clock}]
    set kind [expr {[string match fakeram* [get_property [get_cells $start_instance] ref_name]] ? "sram" : "register"}]
    set start_location $start_instance
  }

  set cells 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous_instance $start_instance
  set previous_arrival $arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set instance [instance_name $pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous_arrival}]
    if {$instance ne "" && $instance eq $previous_instance} {
      incr cells
      set cell_delay [expr {$cell_delay + $step}]
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells $instance] ref_name]]} {
        incr buffers
      }
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
    set previous_instance $instance
    set previous_arrival $arrival
  }
  set end_location [expr {$instance eq "" ? [get_full_name $pin] : $instance}]

  # Clock skew between two registers or SRAMs, capture less launch, without
  # the reconvergence credit
  set skew "-"
  if {$start_instance ne "" && $instance ne ""} {
    set clock [get_property [get_property $path_end endpoint_clock] name]
    set clock_pin [must_find "a clock pin on $instance" \
      [get_pins -of_objects [get_cells $instance] -filter "is_register_clock == 1"]]
    set capture_clock [clock_arrival [lindex $clock_pin 0] $clock [expr {$side eq "max" ? "min" : "max"}]]
    set skew [format %.1f [expr {$capture_clock - $launch_clock}]]
  }
  lassign [centre $start_location] x0 y0
  lassign [centre $end_location] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

  # The largest part names the limit
  set limit [dict get {port "input delay" sram "SRAM clock to output" register "clock to output"} $kind]
  set largest $launch
  if {$cell_delay > $largest} {
    set limit "logic, $cells cells"
    set largest $cell_delay
  }
  if {$wire_delay > $largest} {
    set limit "wire"
  }
  dict create slack [get_property $path_end slack] total [expr {$launch + $cell_delay + $wire_delay}] \
    kind $kind launch $launch cells $cells buffers $buffers cell_delay $cell_delay wire_delay $wire_delay \
    skew $skew distance $distance limit $limit
}

proc path_line {path_end} {
  format "  %8.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

proc full_report {side path_end} {
  with_output_to_variable text {
    report_checks -path_delay $side -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "paths: no full report for [path_line $path_end]"
  }
  return $text
}

set report [open $::env(PATHS_REPORT) w]

# Five worst endpoints
set worst [must_find "any $check path" \
  [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]]
puts $report "== $check, $mode, $corner corner, worst slack [format %.1f [get_property [lindex $worst 0] slack]] ps"
puts $report "     slack  startpoint -> endpoint"
foreach path_end $worst {
  puts $report [path_line $path_end]
}
puts $report ""
puts $report [full_report $side [lindex $worst 0]]

# Known risks, at setup
if {$::env(PATHS_RISKS)} {
  set home [must_find "home bank macros $::env(HOME_MACROS)" [get_cells $::env(HOME_MACROS)]]
  set overflow [must_find "overflow bank macros $::env(OVERFLOW_MACROS)" [get_cells $::env(OVERFLOW_MACROS)]]
  set home_data [must_find "home bank read data" [get_pins -of_objects $home -filter "name =~ rd_out*"]]
  set key_data [must_find "home bank key bits" [lmap pin $home_data {
    if {![regexp {/rd_out\[([0-9]+)\]$} [get_full_name $pin] -> bit] || $bit > 23} continue
    set pin
  }]]
  set overflow_address [must_find "overflow bank address" [get_pins -of_objects $overflow -filter "name =~ addr_in*"]]
  set overflow_enable [must_find "overflow bank enable" [get_pins -of_objects $overflow -filter "name == ce_in"]]
  set home_address [must_find "home bank address" [get_pins -of_objects $home -filter "name =~ addr_in*"]]
  set home_enable [must_find "home bank enable" [get_pins -of_objects $home -filter "name == ce_in"]]

  set register_clocks [all_registers -edge_triggered -clock_pins]
  set register_data [all_registers -edge_triggered -data_pins]
  set risks [list \
    "chain hop to overflow address" [list -from $home_data -to $overflow_address] \
    "chain hop to overflow enable" [list -from $home_data -to $overflow_enable] \
    "key compare, home bits 23 to 0" [list -from $key_data] \
    "rsp inputs to first flop" [list -from [must_find "response inputs" [get_ports {rsp_valid rsp_data[*]}]]] \
    "registers to rsp_ready" [list -to [must_find "response ready" [get_ports rsp_ready]]] \
    "u_rsp_in to registers" [list -from [module_pins u_rsp_in. -clock_pins] -to $register_data] \
    "u_match to home address" [list -from [module_pins u_match. -clock_pins] -to $home_address] \
    "u_match to u_match" [list -from [module_pins u_match. -clock_pins] -to [module_pins u_match. -data_pins]] \
    "registers to u_cpl_out" [list -from $register_clocks -to [module_pins u_cpl_out. -data_pins]] \
    "cpl_ready to registers" [list -from [must_find "completion ready" [get_ports cpl_ready]]] \
    "registers to cpl outputs" [list -to [must_find "completion outputs" [get_ports {cpl_valid cpl_data[*]}]]] \
    "aged home to match issue" [list -from [module_pins u_insert.aged_ -clock_pins] -to [module_pins u_match. -data_pins]] \
    "aged scanner to home address" [list -from [module_pins u_timeout.read_aged -clock_pins] -to $home_address] \
    "aged scanner to home enable" [list -from [module_pins u_timeout.read_aged -clock_pins] -to $home_enable] \
  ]

  puts $report "== risk paths, $mode, $corner corner, setup"
  puts $report "Times in ps. The launch is the clock to output of the start register or SRAM, or else the arrival at"
  puts $report "the input port, which holds the clock's mean latency and the input delay. Cell delays hold the load of"
  puts $report "their wires, and bufs counts the buffers and inverters among the cells. The skew is the capture clock's"
  puts $report "early arrival less the launch clock's late one, before the reconvergence credit. um is the distance"
  puts $report "from start to end. The limit is the largest of launch, cells and wires."
  puts $report [format "  %-32s %7s %7s %-8s %6s %5s %5s %7s %6s %6s %6s  %s" \
    path slack total launch "" cells bufs cell wire skew um limit]
  set found {}
  foreach {name arguments} $risks {
    set path_end [must_find "a path for $name" \
      [lindex [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack] 0]]
    set parts [path_parts $path_end max]
    dict with parts {
      puts $report [format "  %-32s %7.1f %7.1f %-8s %6.1f %5d %5d %7.1f %6.1f %6s %6.0f  %s" \
        $name $slack $total $kind $launch $cells $buffers $cell_delay $wire_delay $skew $distance $limit]
    }
    lappend found $name $path_end
  }
  puts $report ""
  foreach {name path_end} $found {
    puts $report [format "  %-32s %s" $name [string trim [path_line $path_end]]]
  }
  puts $report ""
  foreach {name path_end} $found {
    puts $report "-- $name"
    puts $report [full_report max $path_end]
  }
}

close $report
