# Port slack of the timing views against the flat block's, corner by corner
# Usage: tclsh scripts/compare_port_slack.tcl TOLERANCE_PS CORNER BLOCK_TABLE VIEW_TABLE [CORNER BLOCK VIEW ...]

if {[llength $argv] < 4 || [llength $argv] % 3 != 1} {
    puts stderr "usage: compare_port_slack.tcl TOLERANCE_PS CORNER BLOCK_TABLE VIEW_TABLE ..."
    exit 2
}
set tolerance [lindex $argv 0]

proc fail_read {text} {
    puts stderr "compare_port_slack: cannot compare: $text"
    exit 2
}

# A line per port: group, port, setup and hold slack in ps, then the same
# without clock reconvergence pessimism removal (INF where untimed)
proc read_table {path} {
    if {[catch {open $path} handle]} {
        fail_read "no table $path"
    }
    set table {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            fail_read "unparsed line in $path: $line"
        }
        foreach value [lrange $line 2 end] {
            if {$value ne "INF" && ![string is double -strict $value]} {
                fail_read "unparsed slack in $path: $line"
            }
        }
        dict set table [lindex $line 1] $line
    }
    close $handle
    if {![dict size $table]} {
        fail_read "empty table $path"
    }
    return $table
}

proc worse {a b} {
    expr {$a eq "INF" ? $b : ($b eq "INF" ? $a : min($a, $b))}
}

# Each port's view slack must match the block's without its reconvergence
# credit. The difference to the block as signed off is that credit and the
# error of the match.
set misses {}
set compared 0
set largest 0.0
set largest_at "no port"
set columns "%-5s %-6s %10s %10s %10s %10s %10s %10s %10s %10s"
puts [format $columns group corner "setup view" block credit difference "hold view" block credit difference]
foreach {corner block_path view_path} [lrange $argv 1 end] {
    set block [read_table $block_path]
    set view [read_table $view_path]
    if {[lsort [dict keys $block]] ne [lsort [dict keys $view]]} {
        fail_read "the ports of $block_path and $view_path differ"
    }

    set groups {}
    dict for {port row} $block {
        lassign $row group - block_slack(setup) block_slack(hold) plain_slack(setup) plain_slack(hold)
        lassign [dict get $view $port] view_group - view_slack(setup) view_slack(hold)
        if {$view_group ne $group} {
            fail_read "$port is in group $group in $block_path and $view_group in $view_path"
        }
        foreach side {setup hold} {
            foreach source {block plain view} {
                set so_far INF
                if {[dict exists $groups $group $side $source]} {
                    set so_far [dict get $groups $group $side $source]
                }
                dict set groups $group $side $source [worse $so_far [set ${source}_slack($side)]]
            }
            set timed [lmap source {block plain view} {expr {[set ${source}_slack($side)] ne "INF"}}]
            if {$timed eq "0 0 0"} {
                continue
            }
            if {$timed ne "1 1 1"} {
                lappend misses "$port $corner: $side timed in one only (block $block_slack($side), view $view_slack($side))"
                continue
            }
            incr compared
            set error [expr {$view_slack($side) - $plain_slack($side)}]
            if {abs($error) > abs($largest)} {
                set largest $error
                set largest_at "$port, $side at $corner"
            }
            if {abs($error) > $tolerance} {
                lappend misses [format "%s %s: %s slack %.1f ps in the view, %.1f in the block, %.1f without its credit" \
                    $port $corner $side $view_slack($side) $block_slack($side) $plain_slack($side)]
            }
        }
    }

    dict for {group sides} $groups {
        set cells {}
        foreach side {setup hold} {
            set worst [dict get $sides $side]
            if {[dict get $worst block] eq "INF" || [dict get $worst view] eq "INF"} {
                lappend misses "$group $corner: no timed $side path"
                lappend cells [dict get $worst view] [dict get $worst block] - -
                continue
            }
            lappend cells [dict get $worst view] [dict get $worst block] \
                [format %.1f [expr {[dict get $worst block] - [dict get $worst plain]}]] \
                [format %+.1f [expr {[dict get $worst view] - [dict get $worst block]}]]
        }
        puts [format $columns $group $corner {*}$cells]
    }
}
puts [format "%d port slacks compared, largest error %+.1f ps (%s)" $compared $largest $largest_at]

if {[llength $misses]} {
    foreach miss [lrange $misses 0 29] {
        puts "MISS $miss"
    }
    if {[llength $misses] > 30} {
        puts "... and [expr {[llength $misses] - 30}] more"
    }
    puts "VIEW TIMING FAIL: [llength $misses] port slacks off by more than $tolerance ps"
    exit 1
}
puts "VIEW TIMING PASS: every port within $tolerance ps of the block without its reconvergence credit"
