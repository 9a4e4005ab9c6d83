# Clock tree and hold cells of a level, read from the database

# Every input must be there; a missing one stops the session.
proc census_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "census: $name is not set"
  }
  foreach path $::env($name) {
    if {[string match /* $path] && ![file exists $path]} {
      error "census: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# part of the tree that a cell belongs to, by the step that named it
proc tree_part {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match porttap_* $name]} {
    return port_taps
  }
  if {[string match clkbuf_sram_* $name]} {
    return sram_branch
  }
  if {[string match clkdelay_* $name]} {
    return partition_delay
  }
  if {[string match clkload* $name]} {
    return dummy_loads
  }
  if {[string match ICG* $master]} {
    return clock_gates
  }
  if {[string match clkbuf_leaf_* $name] || [string match clkslew* $name]} {
    return leaf_buffers
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match clknet_leaf_* [[$output getNet] getName]]} {
    return leaf_buffers
  }
  return root_trunk
}

proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return CLK
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return A
  }
  return ""
}

proc tree_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return GCLK
  }
  return Y
}

# From a clock port through buffers, inverters and clock gates to the
# registers and macros. Fills ::tree_cells {inst {clock depth parent}},
# ::tree_sinks {iterm {clock depth parent kind}}.
proc walk_clock {net clock depth parent} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      dict set ::tree_sinks $iterm [list $clock $depth $parent macro]
      continue
    }
    if {[tree_input $inst] eq $pin} {
      dict set ::tree_cells $inst [list $clock $depth $parent]
      set output [$inst findITerm [tree_output $inst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk_clock [$output getNet] $clock [expr {$depth + 1}] $inst
      }
      continue
    }
    if {$pin eq "CLK" && [$master isSequential]} {
      dict set ::tree_sinks $iterm [list $clock $depth $parent register]
      continue
    }
    dict set ::tree_sinks $iterm [list $clock $depth $parent other]
  }
}

proc walk_clocks {ports} {
  set ::tree_cells {}
  set ::tree_sinks {}
  set block [ord::get_db_block]
  foreach {clock port} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "census: no clock port $port"
    }
    walk_clock [$bterm getNet] $clock 0 NULL
  }
  if {![dict size $::tree_cells]} {
    error "census: no clock tree cell found from $ports"
  }
}

# hold cells: the hold passes name theirs hold<n>, in hierarchy too
proc hold_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# pins and ports at the end of the buffer chain behind a cell
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_chain_buffer $sink] && [[$iterm getMTerm] getName] eq "A"} {
      lappend ends {*}[chain_ends $sink]
    } else {
      lappend ends [list pin $iterm]
    }
  }
  return $ends
}
