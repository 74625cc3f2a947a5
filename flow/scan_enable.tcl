# Buffer tree of scan_en, after the first global placement
#
# The scan enable pins are split by location, in halves along the longer
# side, into 512 groups of about 20. Each group gets a buffer at its centre,
# and groups of eight buffers get a buffer above them, three times over, so
# every core flop's pin is four buffers below the port's own buffer and the
# tree is balanced by construction.

set block [ord::get_db_block]
set db [ord::get_db]
# Halvings at each level: 512 groups of pins, then 64, 8 and 1 group of
# the buffers below
set halvings {9 6 3 0}
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_R]

# The port's own buffer stays. Below it, the buffers that placement has put
# in go, and their loads are the pins of the new tree.
set source_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set source_net [[$port_buffer findITerm Y] getNet]
}

# Placement's repair may have used pairs of inverters, so the walk keeps
# count of them.
set pins {}
set old_buffers {}
set nets [list [list $source_net 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name kind]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
    } elseif {$inverted} {
      utl::error FLW 140 "[$inst getName] takes scan_en inverted"
    } else {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend pins [list $iterm $x $y]
    }
  }
}
foreach member $pins {
  [lindex $member 0] disconnect
}

# The clock gates of the SRAMs are clocked ahead of the registers, and the
# APB flops run on pclk, whose tree is far shorter than clk's. The flow times
# scan_en against both as a core input, so their enables hang at the top of
# the tree, where scan_en arrives first.
set gate_pins {}
set flop_pins {}
foreach member $pins {
  set inst [[lindex $member 0] getInst]
  set clocked [expr {[$inst findITerm CLK] ne "NULL"}]
  if {[string match ICG* [[$inst getMaster] getName]] || ($clocked && [clock_port $inst] ne "clk")} {
    lappend gate_pins $member
  } else {
    lappend flop_pins $member
  }
}
set pins $flop_pins
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Groups of {object x y}, halved along the longer side of their spread
proc halve {members levels} {
  if {$levels == 0 || [llength $members] < 2} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [halve [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# One buffer per group at the group's centre, driving the group's members
proc drive_group {block master name group} {
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach member $group {
    [lindex $member 0] connect $net
  }
  return [list [$buffer findITerm A] $x $y]
}

set level 0
set members $pins
foreach levels $halvings {
  set master [expr {$level == 0 ? $leaf_master : $upper_master}]
  set inputs {}
  set index 0
  foreach group [halve $members $levels] {
    lappend inputs [drive_group $block $master "scan_enable_${level}_$index" $group]
    incr index
  }
  set members $inputs
  puts "Scan enable tree: level $level, [llength $inputs] buffers"
  incr level
}
foreach member [concat $members $gate_pins] {
  [lindex $member 0] connect $source_net
}
puts "Scan enable tree: [llength $pins] pins under $level levels of buffers, [llength $gate_pins] at the top,\
  [llength $old_buffers] buffers of placement removed"
