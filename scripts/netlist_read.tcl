# Reader of a flat gate-level netlist, used by the netlist checks

# Statements of the netlist's one module, comments removed. Fails on a file
# that can't be read or that holds other than one module.
proc netlist_statements {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle

    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text

    set modules [regexp -all {(^|[\s;])module\s} $text]
    set ends [regexp -all {(^|[\s;])endmodule(\s|$)} $text]
    if {$modules != 1 || $ends != 1} {
        error "$path holds $modules module and $ends endmodule keywords, expected one flat module"
    }
    regexp {(?:^|[\s;])module\s+(.*)(?:^|[\s;])endmodule} $text -> body
    return [lrange [split $body ";"] 1 end]
}

# Instances as a list of {master name connections}. Declarations and
# assignments are skipped; any other statement is an error.
proc netlist_instances {path} {
    set instances {}
    foreach statement [netlist_statements $path] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set keyword [lindex [split $statement " \t\n\["] 0]
        if {$keyword in {input output inout wire reg tri supply0 supply1 assign}} {
            continue
        }
        if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name connections]} {
            error "unparsed statement in $path: [string range $statement 0 200]"
        }
        lappend instances [list $master [string trimleft $name "\\"] $connections]
    }
    if {[llength $instances] == 0} {
        error "no instances in $path"
    }
    return $instances
}

# Kind of a master: cell (with its Vt), physical, macro or unknown
proc master_kind {master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return physical
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return [list cell $vt]
    }
    if {[string match fakeram* $master]} {
        return macro
    }
    return unknown
}
