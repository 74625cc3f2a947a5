# Scan chain lengths from the scan-chain definition (DEF SCANCHAINS)
# Usage: tclsh scripts/chain_lengths.tcl DEFINITION CHAINS LIMIT_PCT|-lengths FILE

if {[llength $argv] == 4 && [lindex $argv 2] eq "-lengths"} {
    lassign $argv definition expected_chains - lengths_out
    set limit ""
} elseif {[llength $argv] == 3} {
    lassign $argv definition expected_chains limit
    set lengths_out ""
} else {
    puts stderr "usage: chain_lengths.tcl DEFINITION CHAINS LIMIT_PCT | -lengths FILE"
    exit 2
}

proc fail_read {text} {
    puts stderr "chain_lengths: $text"
    exit 2
}

proc miss {text} {
    puts "chain_lengths: FAIL, $text"
    exit 1
}

if {[catch {open $definition} handle]} {
    fail_read "cannot read $definition"
}
set text [read $handle]
close $handle
regsub -all {#[^\n]*} $text {} text

if {![regexp {SCANCHAINS\s+(\d+)\s*;(.*)END\s+SCANCHAINS} $text -> declared body]} {
    fail_read "no SCANCHAINS section in $definition"
}

# Every chain is "- NAME + START ... + ORDERED|FLOATING members + STOP ... ;".
# A member counts its BITS, one for a flop, zero for a lockup latch.
set chains {}
foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    if {![regexp {^-\s+(\S+)\s+(.*)$} $statement -> name rest]} {
        fail_read "unparsed chain: [string range $statement 0 200]"
    }
    set flops 0
    set latches 0
    set start ""
    set stop ""
    foreach section [lrange [split $rest "+"] 1 end] {
        set section [string trim $section]
        if {[regexp {^START\s+(\S+)\s+(\S+)$} $section -> start_kind start]} {
            continue
        }
        if {[regexp {^STOP\s+(\S+)\s+(\S+)$} $section -> stop_kind stop]} {
            continue
        }
        if {![regexp {^(ORDERED|FLOATING)\s+(.*)$} $section -> order members]} {
            fail_read "unparsed section of $name: [string range $section 0 200]"
        }
        set member_pattern {\S+\s*(?:\(\s*IN\s+\S+\s*\)\s*)?(?:\(\s*OUT\s+\S+\s*\)\s*)?(?:\(\s*BITS\s+\d+\s*\)\s*)?}
        if {![regexp "^($member_pattern)+\$" $members]} {
            fail_read "unparsed members of $name: [string range $members 0 200]"
        }
        foreach member [regexp -all -inline $member_pattern $members] {
            if {[regexp {\(\s*BITS\s+(\d+)\s*\)} $member -> bits]} {
                if {$bits == 0} {
                    incr latches
                }
                incr flops $bits
            } else {
                incr flops
            }
        }
    }
    if {$start eq "" || $stop eq ""} {
        fail_read "chain $name has no START or STOP"
    }
    lappend chains [list $name $flops $latches $start $stop]
}

if {[llength $chains] != $declared} {
    fail_read "[llength $chains] chains listed, $declared declared"
}
if {[llength $chains] != $expected_chains} {
    miss "[llength $chains] chains, $expected_chains expected"
}

# Chain i starts at scan_in[i]; the testbench reads the lengths in that order
set lengths {}
for {set index 0} {$index < $expected_chains} {incr index} {
    set found [lsearch -inline -index 3 -exact $chains "scan_in\[$index\]"]
    if {$found eq ""} {
        miss "no chain starts at scan_in\[$index\]"
    }
    lassign $found name flops latches start stop
    if {$stop ne "scan_out\[$index\]"} {
        miss "chain $name starts at $start and stops at $stop"
    }
    puts [format "%-10s %-13s %-14s %5d flops %2d lockup latches" $name $start $stop $flops $latches]
    lappend lengths $flops
}

# The scan shift testbench takes the lengths in hex, a chain a line
if {$lengths_out ne ""} {
    set handle [open $lengths_out w]
    foreach length $lengths {
        puts $handle [format %x $length]
    }
    close $handle
    exit 0
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0} {
    miss "a chain holds no flop"
}
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "FIGURE chain_spread_pct %.2f" $spread]

if {$spread > $limit} {
    puts [format "chain_lengths: FAIL, lengths %d to %d differ by %.2f%%, limit %s%%" $shortest $longest $spread $limit]
    exit 1
}
puts [format "chain_lengths: pass, lengths %d to %d differ by %.2f%%, limit %s%%" $shortest $longest $spread $limit]
