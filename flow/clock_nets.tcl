# Clock nets above the leaves

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

# List the clock nets above the leaf buffers
# The walk starts at the clock ports and goes on through buffers, inverters
# and clock gates. A net that reaches a register or a macro is a leaf net.
# Each clock gate stands at the root of its bank's tree, so the nets into
# and out of it are upper nets unless they reach registers themselves.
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
      if {![is_buffer $inst] && ![is_clock_gate $inst]} {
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
# a macro column or beside another clock net's pin, the router lays a piece
# at the default width or reaches a pin from a track farther off. Such a net
# loses its wire and is routed again, with the nets around it in place. The
# router repeats itself on the same places, so from the second round on the
# cell at each piece moves along its row, three sites to one side, then
# three to the other and so on, and its nets are routed again. The clock-routing check
# of the final layout reads the same DEF.
proc reroute_clock_exceptions {rounds} {
  set site [[lindex [$::block getRows] 0] getSite]
  set step [$site getWidth]
  for {set round 0} {$round < $rounds} {incr round} {
    set def $::report_dir/clock_check.def
    write_def $def
    file delete $::report_dir/clock_check_nets.txt $::report_dir/clock_check_pieces.txt
    set status [catch {exec [flow_env PYTHON] flow/check_clock_routing.py --def $def --tech-lef [flow_env TECH_LEF] \
      --cell-lef [flow_env SC_LEF] --report $::report_dir/clock_check.txt \
      --failing-nets $::report_dir/clock_check_nets.txt --failing-pieces $::report_dir/clock_check_pieces.txt} output options]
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
    set nets [lmap name $names { $::block findNet $name }]
    if {$round > 0} {
      set held [move_piece_cells $::report_dir/clock_check_pieces.txt \
        [expr {($round % 2 ? 1 : -1) * $round * 3 * $step}]]
      detailed_placement
      foreach {inst status} $held {
        $inst setPlacementStatus $status
      }
      set moved [dict keys $held]
      foreach inst $moved {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
          }
        }
      }
      log_step "round $round: [llength $moved] cells at the pieces moved along their rows"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    log_step "round $round: [llength $names] clock nets routed again: [join $names {, }]"
    set obstructions [obstruct_clock_pieces $::report_dir/clock_check_pieces.txt]
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -droute_time_limit [flow_env ROUTE_TIME_LIMIT] -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  # Leave what is left to the clock-routing check of the final layout
  log_step "clock nets still off their rule after $rounds rounds, listed in $::report_dir/clock_check.txt"
  return [llength $names]
}

# Keep the router off the tracks where it dropped the rule
# A piece on the clock layers at the default width lies where the rule does
# not fit. On the first layout of release 2.2 one ran 116 um along the die's
# west edge beside the macro column, and moving cells never changed it. An
# obstruction over the piece, grown by the rule's width and spacing, holds
# for one reroute and sends the net another way.
proc obstruct_clock_pieces {file} {
  set listing [open $file]
  set lines [split [string trim [read $listing]] "\n"]
  close $listing
  set dbu [$::block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach line $lines {
    lassign $line name layer x1 y1 x2 y2
    if {$layer ni {Metal4 Metal5}} {
      continue
    }
    set margin 0.82
    lappend obstructions [odb::dbObstruction_create $::block [$tech findLayer $layer] \
      [expr {round((min($x1, $x2) - $margin) * $dbu)}] [expr {round((min($y1, $y2) - $margin) * $dbu)}] \
      [expr {round((max($x1, $x2) + $margin) * $dbu)}] [expr {round((max($y1, $y2) + $margin) * $dbu)}]]
  }
  return $obstructions
}

# Move the cell nearest each piece along its row
# The cell is the one of the net whose pin lies closest to the piece. A
# macro or a port stays where it is. The moved cell is held while legalizing,
# so that its neighbours make room: in a full row the legalizer otherwise put
# a clock gate of the first layout of release 2.2 back in its old place in
# every round, beside the via stack of a power strap. Each moved cell is
# returned with its placement status, which the caller restores.
proc move_piece_cells {file offset} {
  set listing [open $file]
  set lines [split [string trim [read $listing]] "\n"]
  close $listing
  set dbu [$::block getDbUnitsPerMicron]
  set moved {}
  foreach line $lines {
    lassign $line name layer x1 y1 x2 y2
    set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
    set nearest ""
    set nearest_distance 0
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || [dict exists $moved $nearest]} {
      continue
    }
    lassign [$nearest getLocation] cell_x cell_y
    dict set moved $nearest [$nearest getPlacementStatus]
    $nearest setLocation [expr {$cell_x + $offset}] $cell_y
    $nearest setPlacementStatus FIRM
  }
  return $moved
}
