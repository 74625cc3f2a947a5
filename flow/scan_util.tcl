# Netlist tracing shared by the scan swap and the stitching

# Driver of a net, as {port NAME}, {pin ITERM} or an empty list
proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a pin through buffers and inverters, and through clock gates
# for clock pins
proc trace_source {iterm} {
  set driver [net_driver [$iterm getNet]]
  while {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB[0-9])} $master_name]} {
      set input [first_input $inst]
    } elseif {[string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    set driver [net_driver [$input getNet]]
  }
  return $driver
}

# Clock port of a register, or an empty string
proc clock_port {inst} {
  set source [trace_source [$inst findITerm CLK]]
  if {[lindex $source 0] eq "port"} {
    return [lindex $source 1]
  }
  return ""
}

# Register that drives a data pin through buffers and inverters, or NULL
proc source_register {iterm} {
  set source [trace_source $iterm]
  if {[lindex $source 0] ne "pin"} {
    return NULL
  }
  set inst [[lindex $source 1] getInst]
  if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    return $inst
  }
  return NULL
}
