# ECO on the routed layout: repair on extracted parasitics at both corners,
# then route the changed nets again and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(ORT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_figures {label} {
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d hold violations" $label \
    [worst_slack -max] [worst_slack -min] [sta::endpoint_violation_count min]]
}

extract before
report_figures before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair. Cells that stand keep their places, so that only new and resized
# cells move and only their nets are routed again.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -verbose
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
report_figures after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
