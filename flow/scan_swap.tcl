# Scan flops in place of the plain ones, before any placement

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizers of the pin resets stay plain: their first stage samples
# rst_n or presetn, and their second stage samples the first.
set reset_ports {rst_n presetn}
set reset_syncs {}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [trace_source [$inst findITerm D]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports} {
    lappend reset_syncs $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[source_register [$inst findITerm D]] in $reset_syncs} {
    lappend reset_syncs $inst
  }
}

# Constraints on the old instances go with them, so they are written out
# here and read again once the new ones, of the same names, are in.
set constraints [file join $::env(OBJECTS_DIR) scan_swap.sdc]
write_sdc -no_timestamp $constraints

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap, keeping name and connections. The TAP's flops, on tck, stay plain.
# Any other flop without a scan twin (one with an asynchronous reset, or on
# the falling edge) stops the flow.
set swapped 0
set kept_tap 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq "tck"} {
    incr kept_tap
    continue
  }
  if {$inst in $reset_syncs} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    utl::error FLW 101 "[$inst getName] ($master_name, clock '$clock') has no scan twin"
  }
  if {$clock ni {clk pclk}} {
    utl::error FLW 102 "[$inst getName] is clocked by '$clock'"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

read_sdc $constraints

puts "Scan swap: $swapped flops replaced; $kept_tap on tck and [llength $reset_syncs] in reset synchronizers kept"
foreach inst $reset_syncs {
  puts "  reset synchronizer [$inst getName]"
}
