# Gcell capacity and usage of a global route, layer by layer

source $::env(SCRIPTS_DIR)/load.tcl
set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir

proc write_map {file_name} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid == "NULL"} {
    error "no gcell grid in the database"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set out [open $file_name w]
  puts $out "grid $columns $rows"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] ni $::signal_layers} {
      continue
    }
    puts $out "layer [$layer getName] [$layer getDirection]"
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set capacity [expr {int([$grid getCapacity $layer $x $y])}]
        set usage [expr {int([$grid getUsage $layer $x $y])}]
        puts $out "[$layer getName] $x $y $capacity $usage"
      }
    }
  }
  close $out
}

# The route itself
# The first route is run again as the flow ran it, because the flow keeps
# only the map of the route after repair. The final map is read as saved.
if {$::env(CONGESTION_STAGE) == "first"} {
  load_design 4_cts.odb 4_cts.sdc
  pin_access
  global_route -congestion_report_file $out_dir/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
write_guides $out_dir/route.guide

set signal_layers {}
set bottom [[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)]
set top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [$bottom getRoutingLevel] && $level <= [$top getRoutingLevel]} {
    lappend signal_layers [$layer getName]
  }
}
write_map $out_dir/usage.txt

# Macros and placement
set out [open $out_dir/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
write_def $out_dir/layout.def

# Blocked tracks and the layer reserve
# A route that leaves every net out keeps only what blockages and the layer
# adjustment take, so usage minus this map is the demand of the nets.
global_route -skip_large_fanout_nets 0 -allow_congestion
write_map $out_dir/reserved.txt
