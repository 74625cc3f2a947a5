# Functional ECO on the routed layout: the patch's cells and wiring, their
# places, the scan chains, repair of the touched paths and their routes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ORT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] scan_util.tcl]
source $::env(ECO_PATCH)

set ::block [ord::get_db_block]
set db [ord::get_db]
set ::touched {}
set ::router_nets {}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/functional_eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_figures {} {
  return [format "setup %.1f ps, hold %.1f ps, %d setup and %d hold violations" \
    [worst_slack -max] [worst_slack -min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Names from the netlist carry plain brackets, the database escapes them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 160 "the patch names $name, which the layout lacks"
  }
  return $inst
}

proc find_net {name} {
  foreach candidate [list $name [db_name $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    return [$bterm getNet]
  }
  utl::error FLW 161 "the patch names net $name, which the layout lacks"
}

# Clock and scan enable nets are dont_touch for the repair steps, so the
# mark is lifted while a pin joins or leaves them
proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

extract before
set slack_before [slack_figures]
puts "Functional ECO before: $slack_before"

# Cells of the base as they stand
set original {}
foreach inst [$::block getInsts] {
  if {![is_fill $inst]} {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Scan chains of the base
set chains {}
set handle [open $::env(ECO_CHAINS) r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^- (\S+)} $line -> name]} {
    set chain [dict create name $name members {}]
  } elseif {[regexp {\+ START PIN (\S+)} $line -> pin]} {
    dict set chain start $pin
  } elseif {[regexp {^\s+(\S+) \( IN (\S+) \) \( OUT (\S+) \)} $line -> member input output]} {
    dict lappend chain members [list $member $input $output]
  } elseif {[regexp {\+ STOP PIN (\S+) ;} $line -> pin]} {
    dict set chain stop $pin
    lappend chains $chain
  }
}
close $handle
set lengths_before [lmap chain $chains {llength [lsearch -all -index 1 -exact [dict get $chain members] SI]}]

global_route -start_incremental

# Patch: new nets and cells, then their pins and the rewired endpoints
foreach name $::eco_nets {
  odb::dbNet_create $::block $name
}
set new_insts {}
foreach cell [concat $::eco_cells $::eco_flops] {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 162 "no master $master_name for $name"
  }
  lappend new_insts [odb::dbInst_create $::block $master [db_name $name]]
}
foreach connection $::eco_pins {
  lassign $connection inst_name pin_name net_name
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  touch [$iterm getNet]
  set net [find_net $net_name]
  connect $iterm $net
  touch $net
}
foreach connection $::eco_ports {
  lassign $connection port_name net_name
  set bterm [$::block findBTerm $port_name]
  touch [$bterm getNet]
  $bterm disconnect
  set net [find_net $net_name]
  $bterm connect $net
  touch $net
}

# Removed registers leave their chains: what followed a register on its
# scan output now takes its scan input.
foreach name $::eco_removed {
  set inst [find_inst $name]
  set scan_in [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        connect $iterm [$scan_in getNet]
        touch [$scan_in getNet]
      }
    }
    set chains [lmap chain $chains {
      dict set chain members [lsearch -all -inline -not -index 0 -exact [dict get $chain members] [$inst getName]]
    }]
  }
}
set removed_masters {}
foreach name $::eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  dict incr removed_masters [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $::touched] {
  set net [$::block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::touched $name
  }
}
puts "Functional ECO patch: [llength $::eco_cells] cells and [llength $::eco_flops] flops added,\
  [llength $::eco_removed] cells removed, [dict size $::touched] nets touched"

# Places. A new cell goes to the middle of the cells it connects to, found
# over a few rounds because new cells also connect to each other. Clock
# and scan enable nets are wired later and large nets say little of a place.
set places {}
foreach cell [concat $::eco_cells $::eco_flops] {
  set anchor [lindex $cell end]
  # A cell built for a rewired net ("net NAME") has no anchor cell
  if {$anchor ne "" && ![string match "net *" $anchor] && ![catch {find_inst $anchor} anchor_inst]} {
    dict set places [db_name [lindex $cell 0]] [center $anchor_inst]
  }
}
set die [$::block getCoreArea]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } elseif {[$other_inst isPlaced]} {
          lassign [center $other_inst] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 163 "no place for [$inst getName]: it connects to no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {max([$die xMin], min([$die xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$die yMin], min([$die yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Room for the given cells: each takes the free stretch of a row nearest
# to where it stands, over fill cells, which go. A row away counts double
# the distance along it. Every other cell is then locked, so that the
# placer only checks the given cells.
proc legalize {insts} {
  set movable {}
  foreach inst $insts {
    dict set movable $inst 1
  }
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
  }
  set taken {}
  set fills {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable $inst] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_fill $inst]} {
      dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set removed 0
  set first_row [expr {[lindex [dict keys $rows] 0] % $row_height}]
  foreach inst $insts {
    lassign [center $inst] target_x target_y
    set width [[$inst getMaster] getWidth]
    set target_x [expr {$target_x - $width / 2}]
    set target_y [expr {$target_y - $row_height / 2}]
    set best {}
    set middle [expr {$first_row + round(($target_y - $first_row) / double($row_height)) * $row_height}]
    for {set step 0} {$step < 120} {incr step} {
      set y [expr {$middle + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_height}]
      if {$best ne "" && 2 * abs($y - $target_y) > [lindex $best 0]} {
        break
      }
      if {![dict exists $rows $y]} {
        continue
      }
      set blocked [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
      foreach segment [dict get $rows $y] {
        lassign $segment segment_start segment_end orient site
        set start $segment_start
        foreach stretch_end [concat [lmap interval $blocked {lindex $interval 0}] $segment_end] \
          next_start [concat [lmap interval $blocked {lindex $interval 1}] $segment_end] {
          set stretch_end [expr {min($stretch_end, $segment_end)}]
          set low [expr {$segment_start + (($start - $segment_start + $site - 1) / $site) * $site}]
          set high [expr {$segment_start + (($stretch_end - $width - $segment_start) / $site) * $site}]
          if {$high >= $low} {
            set x [expr {$segment_start + round(($target_x - $segment_start) / double($site)) * $site}]
            set x [expr {max($low, min($x, $high))}]
            set cost [expr {abs($x - $target_x) + 2 * abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $x $y $orient]
            }
          }
          set start [expr {max($start, $next_start)}]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 166 "no free row near [$inst getName]"
    }
    lassign $best cost x y orient
    # A cell that already stands mirrored in x keeps that: the row only
    # fixes the flip in y
    set current [$inst getOrient]
    if {!(($orient eq "R0" && $current eq "MY") || ($orient eq "MX" && $current eq "R180"))} {
      $inst setOrient $orient
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
    if {[dict exists $fills $y]} {
      set kept {}
      foreach fill [dict get $fills $y] {
        lassign $fill fill_start fill_end fill_inst
        if {$fill_end > $x && $fill_start < $x + $width} {
          odb::dbInst_destroy $fill_inst
          incr removed
        } else {
          lappend kept $fill
        }
      }
      dict set fills $y $kept
    }
  }

  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  return $removed
}

set fills_removed [legalize $new_insts]

# Clock and scan enable of each new flop from the nearest flop on the same
# clock root, a port or a clock gate
proc clock_root {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  while {[lindex $driver 0] eq "pin"} {
    set source [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB[0-9])} [[$source getMaster] getName]]} {
      return [list gate [string map {\\[ [ \\] ]} [$source getName]]]
    }
    set driver [net_driver [[first_input $source] getNet]]
  }
  return $driver
}

set scan_flops {}
foreach inst [$::block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend scan_flops [list $inst {*}[center $inst]]
  }
}
foreach flop $::eco_flops {
  lassign $flop name master_name root_kind root_name
  set inst [find_inst $name]
  lassign [center $inst] x y
  set wanted [list [expr {$root_kind eq "gate" ? "gate" : "port"}] $root_name]
  set clocked 0
  set nearest [lsort -integer -index 0 [lmap entry $scan_flops {
    list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
  }]]
  foreach entry $nearest {
    set other [lindex $entry 1]
    if {[clock_root $other] eq $wanted} {
      connect [$inst findITerm CLK] [[$other findITerm CLK] getNet]
      touch [[$other findITerm CLK] getNet]
      if {[$inst findITerm SE] ne "NULL"} {
        connect [$inst findITerm SE] [[$other findITerm SE] getNet]
        touch [[$other findITerm SE] getNet]
      }
      set clocked 1
      break
    }
  }
  if {!$clocked} {
    utl::error FLW 164 "no flop on the clock of $name ($wanted)"
  }
}

# New scan flops go into the chains with the cheapest detour, between two
# flops on their clock, where the chain may grow and stay within 1% of the
# shortest
proc chain_length {chain} {
  return [llength [lsearch -all -index 1 -exact [dict get $chain members] SI]]
}

set member_clocks {}
foreach chain $chains {
  foreach member [dict get $chain members] {
    dict set member_clocks [lindex $member 0] [clock_port [$::block findInst [lindex $member 0]]]
  }
}
set stitched 0
foreach flop [lsort -index 0 $::eco_flops] {
  set inst [find_inst [lindex $flop 0]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [center $inst] x y
  set clock [clock_port $inst]
  dict set member_clocks [$inst getName] $clock
  set lengths [lmap chain $chains {chain_length $chain}]
  set best {}
  set index -1
  foreach chain $chains length $lengths {
    incr index
    set others [lreplace $lengths $index $index [expr {$length + 1}]]
    if {$length + 1 > int(1.01 * [tcl::mathfunc::min {*}$others])} {
      continue
    }
    set previous [[$::block findBTerm [dict get $chain start]] getFirstPinLocation]
    set previous [lrange $previous 1 2]
    set previous_clock $clock
    set position 0
    foreach member [dict get $chain members] {
      lassign $member member_name input
      set member_inst [$::block findInst $member_name]
      set here [center $member_inst]
      if {$input eq "SI" && [dict get $member_clocks $member_name] eq $clock && $previous_clock eq $clock} {
        lassign $previous previous_x previous_y
        lassign $here here_x here_y
        set detour [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($here_x - $x) + abs($here_y - $y) \
          - abs($previous_x - $here_x) - abs($previous_y - $here_y)}]
        if {$best eq "" || $detour < [lindex $best 0]} {
          set best [list $detour $index $position $member_inst]
        }
      }
      set previous $here
      set previous_clock [expr {$input eq "SI" ? [dict get $member_clocks $member_name] : ""}]
      incr position
    }
  }
  if {$best eq ""} {
    utl::error FLW 165 "no chain takes [$inst getName] on clock $clock"
  }
  lassign $best detour index position next_inst
  set next_input [$next_inst findITerm SI]
  set net [$next_input getNet]
  connect [$inst findITerm SI] $net
  connect $next_input [[$inst findITerm QN] getNet]
  touch $net
  touch [[$inst findITerm QN] getNet]
  set chain [lindex $chains $index]
  dict set chain members [linsert [dict get $chain members] $position [list [$inst getName] SI QN]]
  lset chains $index $chain
  incr stitched
}
set lengths_after [lmap chain $chains {chain_length $chain}]

set handle [open $::env(RESULTS_DIR)/scan_chains.def w]
puts $handle "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  puts $handle "- [dict get $chain name]"
  puts $handle "  + START PIN [dict get $chain start]"
  puts $handle "  + ORDERED"
  foreach member [dict get $chain members] {
    lassign $member name input output
    puts $handle [expr {$input eq "SI" ? "    $name ( IN SI ) ( OUT QN )" : "    $name ( IN $input ) ( OUT $output ) ( BITS 0 )"}]
  }
  puts $handle "  + STOP PIN [dict get $chain stop] ;"
}
puts $handle "END SCANCHAINS"
close $handle
puts "Functional ECO scan: $stitched flops stitched, chains of [tcl::mathfunc::min {*}$lengths_after]\
  to [tcl::mathfunc::max {*}$lengths_after] flops"

global_connect

# Routes of the touched nets. Where the router stops on untouched nets
# that block the new pins, or leaves violations on them, their wires go
# too and it routes again.
proc untouched_nets {text} {
  set named {}
  foreach word [regexp -all -inline {[^\s'",;:()]+} $text] {
    set net [$::block findNet $word]
    if {$net ne "NULL" && ![dict exists $::rerouted [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      dict set named [$net getName] $net
    }
  }
  return $named
}

proc route_touched {stage} {
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
    }
  }
  global_route -end_incremental
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  set ::drc_report $::env(REPORTS_DIR)/functional_eco_${stage}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -output_drc $::drc_report {*}$route_args -verbose 1} message]
    if {$failed} {
      set named [untouched_nets $message]
    } else {
      set handle [open $::drc_report r]
      set named [untouched_nets [join [regexp -all -inline {net:\S+} [read $handle]]]]
      close $handle
    }
    if {[dict size $named] == 0 || $attempt > 3} {
      if {$failed} {
        error $message
      }
      break
    }
    puts "Functional ECO: the router [expr {$failed ? "stopped" : "left violations"}] on\
      [dict size $named] untouched nets, whose wires go too: [dict keys $named]"
    global_route -start_incremental
    dict for {name net} $named {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted $name 1
      lappend ::router_nets $name
    }
    global_route -end_incremental
  }
}

set ::rerouted {}
route_touched patch
puts "Functional ECO patch routed: [dict size $::rerouted] nets"

# Repair of the touched paths on extracted wires. The base meets setup and
# hold, so only paths through the patch can fail here.
extract patch
set slack_patch [slack_figures]
puts "Functional ECO routed patch: $slack_patch"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/functional_eco_patch_setup.rpt
orfs_write_db $::env(RESULTS_DIR)/5_5_functional_eco_routed.odb
global_route -start_incremental
set before_repair {}
foreach inst [$::block getInsts] {
  if {![is_fill $inst]} {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
}
# The repair may size any cell on a failing path, 1.0 cells too, since the
# patch's new paths run through 1.0 logic that 1.0 never needed to be fast;
# it moves none; the cells that it adds or sizes are legalized afterwards,
# each into the free stretch nearest to it.
set ::touched {}
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
if {[worst_slack -max] < 0} {
  repair_timing -setup -verbose
}
set repaired {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![is_fill $inst] && (![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName])} {
    lappend repaired $inst
  }
}
# Nets whose wires the repair took away, also where it kept no change
set unwired 0
foreach net [$::block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    touch $net
    incr unwired
  }
}
if {[llength $repaired] > 0 || $unwired > 0} {
  if {[llength $repaired] > 0} {
    incr fills_removed [legalize $repaired]
  }
  route_touched repair
  puts "Functional ECO repair: [llength $repaired] cells new or resized, $unwired nets without wires,\
    [dict size $::rerouted] nets routed in all"
} else {
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
set slack_after [slack_figures]
puts "Functional ECO after: $slack_after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Report
set added {}
set resized {}
set moved {}
foreach inst [$::block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $original $name]} {
    dict incr added $master_name
    continue
  }
  lassign [dict get $original $name] old_master old_x old_y
  if {$old_master ne $master_name} {
    lappend resized "$name $old_master $master_name"
  }
  if {[list $old_x $old_y] ne [$inst getLocation]} {
    lappend moved "$name ($old_x $old_y) ([join [$inst getLocation]])"
  }
}
set removed [lmap {name entry} $original {
  if {[$::block findInst $name] ne "NULL"} continue
  set name
}]
set handle [open $::drc_report r]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

set handle [open $::env(ECO_PATCH) r]
set patch_summary [lmap line [split [read $handle] "\n"] {
  if {![regexp {^# ((endpoints|cells|round) .*)} $line -> text]} continue
  set text
}]
close $handle

set handle [open $::env(ECO_REPORT) w]
puts $handle "Functional ECO of [file tail $::env(ECO_BASE_ODB)] with [file tail $::env(ECO_PATCH)]"
puts $handle ""
foreach line $patch_summary {
  puts $handle "patch: $line"
}
puts $handle ""
puts $handle "cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master_name [lsort [dict keys $added]] {
  puts $handle [format "  %-26s %d" $master_name [dict get $added $master_name]]
}
puts $handle "flops added from the patch: [llength $::eco_flops], stitched into chains: $stitched"
puts $handle "cells removed: [llength $removed]"
foreach master_name [lsort [dict keys $removed_masters]] {
  puts $handle [format "  %-26s %d" $master_name [dict get $removed_masters $master_name]]
}
puts $handle "cells resized: [llength $resized]"
foreach entry $resized {
  puts $handle "  $entry"
}
puts $handle "cells moved: [llength $moved]"
foreach entry $moved {
  puts $handle "  $entry"
}
puts $handle "fill cells removed for room: $fills_removed"
puts $handle ""
puts $handle "nets routed again: [dict size $::rerouted], of which the router named [llength $::router_nets]"
foreach name $::router_nets {
  puts $handle "  $name"
}
puts $handle "detailed route violations left: $violations"
puts $handle ""
puts $handle "scan chain lengths before: $lengths_before"
puts $handle "scan chain lengths after:  $lengths_after"
puts $handle ""
puts $handle "timing before: $slack_before"
puts $handle "timing with the patch routed: $slack_patch"
puts $handle "timing after repair: $slack_after"
close $handle
