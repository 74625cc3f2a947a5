# Share of SLVT cells in a netlist, against the specification's limit
# Usage: tclsh scripts/vt_mix.tcl NETLIST [LIMIT_PCT]

source [file join [file dirname [info script]] netlist_read.tcl]

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: vt_mix.tcl NETLIST \[LIMIT_PCT\]"
    exit 2
}
lassign $argv netlist limit
if {$limit eq ""} {
    set limit 25.0
}

# Physical cells and macros are left out of the count
if {[catch {netlist_instances $netlist} instances]} {
    puts stderr "vt_mix: $instances"
    exit 2
}
array set count {R 0 L 0 SL 0}
foreach instance $instances {
    lassign $instance master name
    set kind [master_kind $master]
    switch -- [lindex $kind 0] {
        cell {
            incr count([lindex $kind 1])
        }
        physical - macro {
        }
        default {
            puts stderr "vt_mix: $name is of unknown master $master"
            exit 2
        }
    }
}

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    puts stderr "vt_mix: no standard cells in $netlist"
    exit 2
}
foreach vt {R L SL} {
    puts [format "%-3s %7d cells %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
set slvt [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_pct %.1f" $slvt]

if {$slvt > $limit} {
    puts [format "vt_mix: FAIL, SLVT is %.1f%% of %d cells, limit %.1f%%" $slvt $total $limit]
    exit 1
}
puts [format "vt_mix: pass, SLVT is %.1f%% of %d cells, limit %.1f%%" $slvt $total $limit]
