# Faulty copies of a netlist, scan-chain definition or macro model for the checks' fault runs
# Usage: tclsh tests/cases/fault_copy.tcl KIND INPUT OUTPUT [ARGUMENT...]

source [file join [file dirname [info script]] .. .. scripts netlist_read.tcl]

proc fail {text} {
    puts stderr "fault_copy: $text"
    exit 2
}

proc read_file {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set text [read $handle]
    close $handle
    return $text
}

# Start and end of the statement of an instance, found by its name
proc instance_span {text name} {
    foreach token [list "\\$name " " $name "] {
        set start [string first $token $text]
        if {$start >= 0} {
            set end [string first ";" $text $start]
            return [list $start $end]
        }
    }
    fail "no instance $name"
}

# Net on a pin of an instance statement
proc pin_net {statement pin} {
    if {![regexp "\\.$pin\\s*\\(\\s*(\[^()\]*?)\\s*\\)" $statement -> net]} {
        fail "no pin $pin in: [string range $statement 0 200]"
    }
    return $net
}

proc replace_pin {text name pin net} {
    lassign [instance_span $text $name] start end
    set statement [string range $text $start $end]
    set count [regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement ".$pin\($net\)" statement]
    if {$count != 1} {
        fail "pin $pin of $name found $count times"
    }
    return [string replace $text $start $end $statement]
}

# New declarations go right after the module header, new instances before endmodule
proc add_lines {text declarations instances} {
    set header_end [string first ";" $text [string first "module" $text]]
    set module_end [string last "endmodule" $text]
    if {$header_end < 0 || $module_end < 0} {
        fail "no module in the netlist"
    }
    return [string cat [string range $text 0 $header_end] "\n$declarations" \
        [string range $text [expr {$header_end + 1}] [expr {$module_end - 1}]] \
        "$instances\n" [string range $text $module_end end]]
}

if {[llength $argv] < 3} {
    fail "usage: fault_copy.tcl KIND INPUT OUTPUT \[ARGUMENT...\]"
}
lassign $argv kind input output
set arguments [lrange $argv 3 end]
set text [read_file $input]

switch -- $kind {
    cut-chain {
        # Scan input of one flop left open: cut-chain DEFINITION CHAIN POSITION
        lassign $arguments definition chain position
        set chains [read_file $definition]
        if {![regexp "\\+\\s*START\\s+PIN\\s+scan_in\\\[$chain\\\]\\s+\\+\\s*ORDERED\\s+(\[^+;\]*)" $chains -> members]} {
            fail "no chain from scan_in\[$chain\] in $definition"
        }
        set flops [regexp -all -inline {\S+(?=\s*\(\s*IN\s+SI\s*\))} $members]
        if {$position >= [llength $flops]} {
            fail "chain $chain has only [llength $flops] flops"
        }
        set name [string map {\\ ""} [lindex $flops $position]]
        set text [replace_pin $text $name SI ""]
        puts "fault_copy: scan input of $name, flop $position of chain $chain, left open"
    }
    short-chain {
        # Flops taken off one chain of the definition: short-chain CHAIN COUNT
        lassign $arguments chain count
        if {![regexp -indices "\\+\\s*START\\s+PIN\\s+scan_in\\\[$chain\\\]\\s+\\+\\s*ORDERED\\s+(\[^+;\]*)" $text -> members]} {
            fail "no chain from scan_in\[$chain\] in $input"
        }
        lassign $members first last
        set kept {}
        set removed 0
        foreach line [split [string range $text $first $last] "\n"] {
            if {$removed < $count && [regexp {\(\s*IN\s+SI\s*\)} $line]} {
                incr removed
                continue
            }
            lappend kept $line
        }
        if {$removed != $count} {
            fail "chain $chain has only $removed flops"
        }
        set text [string replace $text $first $last [join $kept "\n"]]
        puts "fault_copy: $count flops taken off chain $chain"
    }
    hold-flop {
        # The flop behind PORT keeps its power-up value: hold-flop PORT
        lassign $arguments port
        set drivers [dict create]
        foreach instance [netlist_instances $input] {
            lassign $instance master name connections
            foreach {- pin net} [regexp -all -inline {\.(Y|Q|QN)\s*\(\s*([^()]*?)\s*\)} $connections] {
                dict set drivers $net [list $master $name $connections]
            }
        }
        foreach {- target source} [regexp -all -inline {assign\s+(\S+)\s*=\s*([^;]+?)\s*;} $text] {
            dict set drivers $target [list assign $source {}]
        }
        set net $port
        set flop ""
        for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
            if {![dict exists $drivers $net]} {
                fail "nothing drives $net"
            }
            lassign [dict get $drivers $net] master name connections
            if {$master eq "assign"} {
                set net $name
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set net [pin_net $connections A]
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                set flop $name
            } else {
                fail "$port is driven by $name ($master), not through buffers from a flop"
            }
        }
        if {$flop eq ""} {
            fail "no flop found behind $port"
        }
        lassign [dict get $drivers $net] master name connections
        set flop_output [pin_net $connections QN]
        set text [replace_pin $text $flop D "fault_hold_d"]
        set text [add_lines $text "  wire fault_hold_d;\n" \
            "  INVx1_ASAP7_75t_R fault_hold_inverter (.A($flop_output ), .Y(fault_hold_d));\n"]
        puts "fault_copy: $flop ($master), behind $port, now keeps its value"
    }
    slvt {
        # Every third standard cell made SLVT
        set changed 0
        set result ""
        set position 0
        foreach {match start} [regexp -all -inline -indices -line {^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\s} $text] {
            incr changed
            if {$changed % 3 != 0} {
                continue
            }
            lassign $start first last
            append result [string range $text $position [expr {$first - 1}]] SL
            set position [expr {$last + 1}]
        }
        append result [string range $text $position end]
        set text $result
        puts "fault_copy: [expr {$changed / 3}] of $changed cells made SLVT"
    }
    hold-buffers {
        # Hold buffers added, a quarter of the cell count
        set cells [regexp -all -line {^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\s} $text]
        if {$cells == 0} {
            fail "no standard cells in $input"
        }
        set count [expr {$cells / 4}]
        set instances ""
        for {set index 0} {$index < $count} {incr index} {
            set number [expr {900000 + $index}]
            append instances "  BUFx2_ASAP7_75t_R hold$number (.A(1'b0), .Y(fault_hold_$number));\n"
        }
        set text [add_lines $text "" $instances]
        puts "fault_copy: $count hold buffers added to $cells cells"
    }
    stuck-bit {
        # Macro model whose read data bit BIT is stuck at 1: stuck-bit BIT
        lassign $arguments bit
        set count [regsub {rd_out\s*<=\s*memory\[addr_in\]\s*;} $text \
            "begin rd_out <= memory\[addr_in\]; rd_out\[$bit\] <= 1'b1; end" text]
        if {$count != 1} {
            fail "the read of $input was found $count times"
        }
        puts "fault_copy: read data bit $bit of $input stuck at 1"
    }
    default {
        fail "unknown kind $kind"
    }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
