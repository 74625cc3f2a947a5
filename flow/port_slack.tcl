# Setup and hold slack of the block's ports at one corner, either of the flat
# block or of its timing view in a top that instantiates it once

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set arrival_file $::env(ARRIVAL_FILE)

if {$::env(PORT_SLACK_SOURCE) eq "block"} {
  # Flat block: final database, hand-off parasitics, the mode's own SDC
  read_db $::env(RESULTS_DIR)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)

  # Early and late arrival at each clock's reference register, for the top
  set handle [open $arrival_file w]
  foreach clock {clk pclk tck} {
    set reference [lindex [set ::${clock}_outside] end]
    with_output_to_variable text [list report_arrival $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $reference]: $text"
    }
    puts $handle "set outside_arrival($clock) {$early $late}"
    puts "$clock reference [get_full_name $reference], arrival $early to $late"
  }
  close $handle
} else {
  # The view in a top of one instance, with the block's ports as its own
  read_liberty -corner $corner $::env(VIEW_LIB)
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)

  set handle [open $::env(NETLIST_FILE)]
  set header [read $handle 20000]
  close $handle
  set ports {}
  set declarations {}
  foreach {- direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header] {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  }
  if {![llength $ports]} {
    error "no port declarations in $::env(NETLIST_FILE)"
  }
  set top_file [file rootname $::env(PORT_SLACK_OUT)].v
  set handle [open $top_file w]
  puts $handle "module ort_top ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  ort u_ort ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top_file
  link_design ort_top

  source $arrival_file
  read_sdc $::env(TOP_SDC)
}

# Setup and hold slack of each port in the groups, first as the SDC gives it
# and then without clock reconvergence pessimism removal. The block takes
# that credit between a port's register and the reference register of its
# budget, which a view cannot, since the top's reference lies outside it.
# A port without a timed path reads INF.
set groups {
  req {req_*}
  rty {rty_*}
  rsp {rsp_*}
  cpl {cpl_*}
  chk {chk_*}
  apb {apb_*}
  tap {tms tdi tdo}
}
set slacks {}
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach {group patterns} $groups {
    foreach port [get_ports $patterns] {
      foreach property {slack_max slack_min} {
        set value [get_property $port $property]
        if {$value < 1e20} {
          set value [format %.1f $value]
        } else {
          set value INF
        }
        dict lappend slacks "$group [get_full_name $port]" $value
      }
    }
  }
}
set ::sta_crpr_enabled 1

set handle [open $::env(PORT_SLACK_OUT) w]
dict for {key values} $slacks {
  puts $handle [format "%-4s %-18s %10s %10s %10s %10s" {*}$key {*}$values]
}
close $handle
puts "port slack: [dict size $slacks] ports in $::env(PORT_SLACK_OUT)"
