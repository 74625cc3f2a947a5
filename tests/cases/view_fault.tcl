# Copies of hand-off views with one planted fault, for the checks' fault runs
# Usage: tclsh tests/cases/view_fault.tcl slow-arc LIB OUT PIN PS
#        tclsh tests/cases/view_fault.tcl moved-pin LEF OUT PIN UM
#        tclsh tests/cases/view_fault.tcl tap-code LIST OUT INSTRUCTION CODE

if {[llength $argv] != 5} {
    puts stderr "usage: view_fault.tcl slow-arc|moved-pin|tap-code INPUT OUTPUT NAME VALUE"
    exit 2
}
lassign $argv fault input output name value

set handle [open $input]
set lines [split [read $handle] \n]
close $handle

set changed 0
set result {}
switch -- $fault {
    slow-arc {
        # Every delay of the pin's arcs, early and late, grows by PS
        set inside 0
        set table 0
        foreach line $lines {
            if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set inside [expr {$pin eq $name}]
            }
            if {$inside && [regexp {^\s*cell_(rise|fall)\(} $line]} {
                set table 1
            } elseif {$table && [regexp {^\s*\}} $line]} {
                set table 0
            } elseif {$table && [regexp {^(\s*values\(|\s*)"([-0-9.,]+)"(.*)$} $line -> head numbers tail]} {
                set numbers [join [lmap number [split $numbers ,] {format %.2f [expr {$number + $value}]}] ,]
                set line "$head\"$numbers\"$tail"
                incr changed
            }
            lappend result $line
        }
    }
    moved-pin {
        # The pin's rectangles move up its edge by UM
        set inside 0
        foreach line $lines {
            if {[regexp {^\s*PIN (\S+)\s*$} $line -> pin]} {
                set inside [expr {$pin eq $name}]
            } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
                set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + $value}] $x2 [expr {$y2 + $value}] $tail]
                incr changed
            }
            lappend result $line
        }
    }
    tap-code {
        # The instruction's code is replaced
        foreach line $lines {
            if {[lindex $line 1] eq $name && ![string match #* $line]} {
                regsub {^\S+} $line $value line
                incr changed
            }
            lappend result $line
        }
    }
    default {
        puts stderr "view_fault: unknown fault $fault"
        exit 2
    }
}

if {!$changed} {
    puts stderr "view_fault: nothing of $name found to change in $input"
    exit 2
}
set handle [open $output w]
puts -nonewline $handle [join $result \n]
close $handle
puts "view_fault: $fault on $name, $changed lines changed in $output"
