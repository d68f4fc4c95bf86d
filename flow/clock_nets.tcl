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

# Give every clock net above the leaves the end-of-life rule
# Nets that already carry the rule keep it. With wires_off set, a net that
# gets the rule loses its wire, so that the router lays it again under the
# rule and on the clock layers. Every upper net is listed in the file.
proc give_clock_rule {file wires_off} {
  if {[$::block findNonDefaultRule clock_eol] eq "NULL"} {
    source [flow_env EOL_DIR]/clock_ndr.tcl
  }
  set upper [upper_clock_nets {clk_core clk_cfg}]
  set given 0
  foreach net $upper {
    if {[$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    assign_ndr -ndr clock_eol -net [$net getName]
    if {$wires_off && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr given
  }
  set list [open $file w]
  foreach net $upper {
    puts $list [$net getName]
  }
  close $list

  # Hold them to the clock layers
  # The router's own hook does it, since the rule alone does not bind the
  # detailed router's layers.
  set ::clock_rule_nets [lmap net $upper { $net getName }]
  source [flow_env CLOCK_LAYER_HOOK]
  log_step "$given clock nets given clock_eol on Metal4 and Metal5, [llength $upper] above the leaves in all"
  return $given
}

# Bring the clk_cfg tree's mean insertion to clk_core's
# The small clk_cfg tree ends about 1 ns before the clk_core tree, and the
# crossing paths take that as skew. Buffers in a chain at the clk_cfg root
# make up the difference. A buffer is added while clk_cfg is more than the
# tolerance early. Only when none was added is the buffer next to the port
# taken off, while clk_cfg is more than the tolerance late. The estimate
# script runs before each measurement, and is empty on extracted wires.
proc balance_cfg_root {tolerance cell estimate} {
  set added 0
  set removed 0
  eval $estimate
  set difference [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
  while {$difference > $tolerance && $added < 40} {
    set root [[$::block findBTerm clk_cfg] getNet]
    set buffer [insert_buffer -buffer_cell $cell -net [$root getName] \
      -buffer_name clk_cfg_delay -net_name clk_cfg_delay]
    set_dont_touch $buffer
    incr added
    eval $estimate
    set difference [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
  }
  while {!$added && $difference < -$tolerance && [remove_cfg_delay]} {
    incr removed
    eval $estimate
    set difference [expr {[mean_insertion clk_core] - [mean_insertion clk_cfg]}]
  }
  log_step [format "clk_cfg root: %d delay buffers added, %d removed, mean insertion difference %.3f ns" \
    $added $removed $difference]
  return $difference
}

# Take the delay buffer next to the clk_cfg port out of the chain
# Its loads move to the port's net, and that net loses its wire.
proc remove_cfg_delay {} {
  set root [[$::block findBTerm clk_cfg] getNet]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match clk_cfg_delay* [$inst getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set output [$inst findITerm X]
    set below [$output getNet]
    $inst setDoNotTouch 0
    set loads {}
    foreach term [$below getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    foreach term $loads {
      set load [$term getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $term disconnect
      $term connect $root
      $load setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    if {[$root getWire] ne "NULL"} {
      odb::dbWire_destroy [$root getWire]
    }
    return 1
  }
  return 0
}

# Route again the upper clock nets that left their rule
# Where the rule's double spacing does not fit, as in the die margin beside
# a macro column, the router lays a piece at the default width. Such a net
# loses its wire and is routed again, with the nets around it in place. The
# clock-routing check of the final layout reads the same DEF.
proc reroute_clock_exceptions {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set def $::report_dir/clock_check.def
    write_def $def
    file delete $::report_dir/clock_check_nets.txt
    set status [catch {exec [flow_env PYTHON] flow/check_clock_routing.py --def $def --tech-lef [flow_env TECH_LEF] \
      --cell-lef [flow_env SC_LEF] --report $::report_dir/clock_check.txt \
      --failing-nets $::report_dir/clock_check_nets.txt} output options]
    if {$status && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"
        && [lindex [dict get $options -errorcode] 2] != 1} {
      error "flow: the clock-routing check could not judge the layout: $output"
    }
    set listing [open $::report_dir/clock_check_nets.txt]
    set names [split [string trim [read $listing]] "\n"]
    close $listing
    if {![llength $names]} {
      file delete $def
      log_step "clock nets above the leaves all keep their rule"
      return 0
    }
    foreach name $names {
      odb::dbWire_destroy [[$::block findNet $name] getWire]
    }
    log_step "round $round: [llength $names] clock nets routed again: [join $names {, }]"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -droute_time_limit [flow_env ROUTE_TIME_LIMIT] -verbose 1
  }
  # Leave what is left to the clock-routing check of the final layout
  log_step "clock nets still off their rule after $rounds rounds, listed in $::report_dir/clock_check.txt"
  return [llength $names]
}
