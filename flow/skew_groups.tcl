# Macro skew groups

# Delay the early members of each macro's skew group
# A group is the macro's clock pin with the clock pins of its read
# registers. The tree builder does not know the groups, and the leaves in a
# 784 um strip reach their registers up to 0.27 ns apart. Each round puts a
# buffer in front of the members that arrive more than the target ahead of
# the group's last one, one buffer for the early pins of each clock net.
# Before routing, each round estimates the wires anew; on a routed layout the
# extracted wires stand, and the repair estimates the nets that it changes.
# A buffer for more than four pins is the stronger cell: a drive-1 buffer in
# front of eight read registers of Q0 gave them 158 ps of clock slew at the
# typical corner, over the limit of 150 ps.
proc balance_skew_groups {target rounds cell strong_cell routed} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {!$routed} {
      estimate_parasitics -placement
    }
    set early_pins {}
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set registers [read_registers $inst]
      if {![llength $registers]} {
        continue
      }
      set pins [concat [list [$inst findITerm A_CLK]] [lmap name $registers { [$::block findInst $name] findITerm CLK }]]
      set times [lmap pin $pins { clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
      set late [tcl::mathfunc::max {*}$times]
      foreach pin $pins time $times {
        if {$time < $late - $target} {
          dict lappend early_pins [[$pin getNet] getName] $pin
        }
      }
    }
    if {![dict size $early_pins]} {
      break
    }
    dict for {net pins} $early_pins {
      set loads [lmap pin $pins { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
      insert_buffer -buffer_cell [expr {[llength $loads] > 4 ? $strong_cell : $cell}] -net $net -load_pins $loads \
        -buffer_name skew_group_delay \
        -net_name skew_group_delay
      incr added
    }
  }
  return $added
}
