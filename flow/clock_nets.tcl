# Clock nets above the leaves

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

# List the clock nets above the leaf buffers
# The walk starts at the clock ports and goes on through buffers, inverters
# and clock gates. A net that reaches a register, a macro or a clock gate is
# a leaf net, as the tree builder counts it, and the nets below a clock gate
# form a tree of their own.
proc upper_clock_nets {ports} {
  set upper {}
  set nets {}
  foreach port $ports {
    lappend nets [[$::block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_clock_gate $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend below [$out getNet]
          }
        }
      }
      if {![is_buffer $inst]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend upper $net
    }
    lappend nets {*}$below
  }
  return $upper
}
