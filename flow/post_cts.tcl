# Repair after the clock tree, with port budgets counted from the mean clock
# arrival at the registers. The SDC asks for that once the tree is built, so
# it is read again here, after the SRAM clocks have been moved.

source [file join [file dirname [info script]] macro_clock.tcl]

# The scan enable tree stays as placement left it. Its paths are held
# constant in every sign-off mode, and timing repair would only unbalance it.
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(ORT_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
