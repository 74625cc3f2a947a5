# Checks of the placed design for CI: constraints, placement and supply

# The project's SDC, not the one the flow wrote back (which has dropped
# whatever matched nothing), is read on the placed netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set report_file $::env(REPORTS_DIR)/ci_checks.rpt
set failures {}

# Every object that the SDC names exists
with_output_to_variable sdc_report { read_sdc $::env(ORT_SDC_FILE) }
puts $sdc_report
if {[regexp -nocase {not found|matches nothing|no match|error} $sdc_report]} {
  lappend failures "SDC: a name matches nothing"
}

# Every endpoint constrained and clocked
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup_report
if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $setup_report]} {
  lappend failures "check_setup: unconstrained or unclocked endpoints, or loops"
}

# Legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || ![$die contains [$box getBox]]} {
    lappend failures "macro [$inst getName] is not fixed inside the die"
  }
}

# Supply nets joined from the bumps down to every pin. M8 and M9 have no
# resistance in the platform, which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $::env(REPORTS_DIR)/ci_grid_$supply.rpt} message]} {
    lappend failures "check_power_grid $supply: $message"
  }
}

set file [open $report_file w]
foreach failure $failures {
  puts $file "fail: $failure"
  puts "CI CHECK FAIL: $failure"
}
puts $file [expr {[llength $failures] ? "result: fail" : "result: pass"}]
close $file
