# Area of the hold buffers in a netlist, as a share of the standard-cell area
# Usage: tclsh scripts/hold_buffers.tcl NETLIST LIMIT_PCT LEF...

source [file join [file dirname [info script]] netlist_read.tcl]

if {[llength $argv] < 3} {
    puts stderr "usage: hold_buffers.tcl NETLIST LIMIT_PCT LEF..."
    exit 2
}
set netlist [lindex $argv 0]
set limit [lindex $argv 1]
set lef_files [lrange $argv 2 end]

# Cell sizes from the LEF views
foreach lef $lef_files {
    if {[catch {open $lef} handle]} {
        puts stderr "hold_buffers: cannot read $lef"
        exit 2
    }
    set macro ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            set area($macro) [expr {$width * $height}]
            set macro ""
        }
    }
    close $handle
}
if {[array size area] == 0} {
    puts stderr "hold_buffers: no cell sizes in $lef_files"
    exit 2
}

# The router's hold repair names its buffers hold<N>. Physical cells and
# macros are left out of the cell area.
if {[catch {netlist_instances $netlist} instances]} {
    puts stderr "hold_buffers: $instances"
    exit 2
}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach instance $instances {
    lassign $instance master name
    set kind [lindex [master_kind $master] 0]
    if {$kind in {physical macro}} {
        continue
    }
    if {$kind ne "cell" || ![info exists area($master)]} {
        puts stderr "hold_buffers: no size for $name ($master)"
        exit 2
    }
    set cell_area [expr {$cell_area + $area($master)}]
    incr cell_count
    if {[regexp {^hold[0-9]+$} $name]} {
        if {![regexp {^(BUF|HB)} $master]} {
            puts stderr "hold_buffers: $name is a $master, not a buffer"
            exit 2
        }
        set hold_area [expr {$hold_area + $area($master)}]
        incr hold_count
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cells %d, %.1f um2; hold buffers %d, %.1f um2" $cell_count $cell_area $hold_count $hold_area]
puts [format "FIGURE hold_buffer_pct %.2f" $share]

if {$share >= $limit} {
    puts [format "hold_buffers: FAIL, hold buffers are %.2f%% of the cell area, limit %s%%" $share $limit]
    exit 1
}
puts [format "hold_buffers: pass, hold buffers are %.2f%% of the cell area, limit %s%%" $share $limit]
