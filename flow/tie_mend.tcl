# Tie net rules

# Place a pin as the tie check does
# The check takes the centre of the pin's first shape, so the flow measures
# spans and zones from the same point.
proc tie_pin_point {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set orient [$inst getOrient]
  if {$orient eq "R180" || $orient eq "MY"} {
    set x [expr {[$master getWidth] - $x}]
  }
  if {$orient eq "R180" || $orient eq "MX"} {
    set y [expr {[$master getHeight] - $y}]
  }
  lassign [$inst getLocation] origin_x origin_y
  return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
}

# List the strips below the macros
proc tie_channels {} {
  set block [ord::get_db_block]
  set height [expr {round([flow_env MACRO_CHANNEL] * [$block getDbUnitsPerMicron])}]
  set channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend channels [$inst getName] [$box xMin] [expr {[$box yMin] - $height}] [$box xMax] [$box yMin]
    }
  }
  return $channels
}

proc tie_zone {inst x y channels} {
  set block [ord::get_db_block]
  if {[[$inst getMaster] isBlock]} {
    set group [$block findGroup [$inst getName]_pins]
    return [expr {$group ne "NULL" ? "fence [$group getName]" : "channel [$inst getName]"}]
  }
  if {[$inst getGroup] ne "NULL"} {
    return "fence [[$inst getGroup] getName]"
  }
  foreach {name x0 y0 x1 y1} $channels {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "channel $name"
    }
  }
  return core
}

# List the tie nets that the rules bind
# The spare cells keep their own tie nets, which the check leaves out too.
proc tie_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Measure a tie net: its tie cell, its loads with their places and zones, its span and zones
proc tie_net_shape {net channels} {
  set tie NULL
  set loads {}
  set xs {}
  set ys {}
  set zones {}
  foreach iterm [$net getITerms] {
    lassign [tie_pin_point $iterm] x y
    set zone [tie_zone [$iterm getInst] $x $y $channels]
    lappend xs $x
    lappend ys $y
    lappend zones $zone
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      set tie_place [list $x $y $zone]
    } else {
      lappend loads [list $iterm $x $y $zone]
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $tie $tie_place $loads $span [lsort -unique $zones]]
}

proc tie_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "flow: tie cell [$inst getName] has no output"
}

# Put a tie cell beside a load, on the side that keeps it in the load's zone
# A macro pin's tie cell goes in the row below the macro.
proc tie_place_at {tie load_iterm x zone channels} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set load_inst [$load_iterm getInst]
  set width [[$tie getMaster] getWidth]
  if {[[$load_inst getMaster] isBlock]} {
    set row_y [expr {[[$load_inst getBBox] yMin] - [$site getHeight]}]
  } else {
    set row_y [lindex [$load_inst getLocation] 1]
  }
  set first {}
  foreach offset [list [$site getWidth] [expr {-$width - [$site getWidth]}] [expr {-$width / 2}]] {
    $tie setLocation [expr {$x + $offset}] $row_y
    lassign [tie_pin_point [tie_output $tie]] tie_x tie_y
    if {[tie_zone $tie $tie_x $tie_y $channels] eq $zone} {
      return
    }
    if {$first eq {}} {
      set first [expr {$x + $offset}]
    }
  }
  $tie setLocation $first $row_y
}

# Split the tie nets that break the span or zone rule
# Loads that fit the rules with the net's tie cell stay on it, nearest first.
# Each other load gets a tie cell of its own beside it, and a net left with
# no load that fits moves its tie cell beside its nearest load. Legalizing
# can move loads and tie cells again, so the rules are measured again after
# each round, and the step stops the flow if a net still breaks them.
proc mend_tie_nets {stage} {
  set block [ord::get_db_block]
  set limit [expr {round([flow_env TIE_SPAN] * [$block getDbUnitsPerMicron])}]
  set channels [tie_channels]
  set added 0
  set placed {}
  for {set round 0} {1} {incr round} {
    set faults {}
    foreach net [tie_nets] {
      lassign [tie_net_shape $net $channels] tie tie_place loads span zones
      if {$span > $limit || [llength $zones] > 1} {
        lappend faults $net
      }
    }
    log_step "$stage: [llength $faults] tie nets outside their span or zone after $round rounds of mending"
    if {![llength $faults]} {
      break
    }
    if {$round == 3} {
      error "flow: $stage: [llength $faults] tie nets still outside their span or zone, such as [[lindex $faults 0] getName]"
    }
    foreach net $faults {
      lassign [tie_net_shape $net $channels] tie tie_place loads span zones
      lassign $tie_place tie_x tie_y tie_zone_name
      set ordered [lsort -integer -index 0 [lmap load $loads {
        lassign $load _ x y
        list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] {*}$load
      }]]
      lassign [list $tie_x $tie_x $tie_y $tie_y] x0 x1 y0 y1
      set kept 0
      set split {}
      foreach entry $ordered {
        lassign $entry _ iterm x y zone
        set nx0 [expr {min($x0, $x)}]
        set nx1 [expr {max($x1, $x)}]
        set ny0 [expr {min($y0, $y)}]
        set ny1 [expr {max($y1, $y)}]
        if {$zone eq $tie_zone_name && $nx1 - $nx0 + $ny1 - $ny0 <= $limit} {
          lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
          incr kept
        } else {
          lappend split [list $iterm $x $zone]
        }
      }
      if {!$kept} {
        lassign [lindex $split 0] iterm x zone
        set split [lrange $split 1 end]
        if {[$tie getGroup] ne "NULL"} {
          [$tie getGroup] removeInst $tie
        }
        if {[lindex $zone 0] eq "fence"} {
          [$block findGroup [lindex $zone 1]] addInst $tie
        }
        tie_place_at $tie $iterm $x $zone $channels
        $tie setPlacementStatus PLACED
        lappend placed $tie
      }
      $net setDoNotTouch 0
      foreach entry $split {
        lassign $entry iterm x zone
        # Name the net apart from its cell, since a netlist keeps both in one namespace
        set index $added
        while {[$block findInst [$tie getName]_split$index] ne "NULL" || [$block findNet [$tie getName]_split${index}_net] ne "NULL"} {
          incr index
        }
        set name [$tie getName]_split$index
        set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        [tie_output $new_tie] connect $new_net
        $iterm disconnect
        $iterm connect $new_net
        if {[lindex $zone 0] eq "fence"} {
          [$block findGroup [lindex $zone 1]] addInst $new_tie
        }
        tie_place_at $new_tie $iterm $x $zone $channels
        $new_tie setPlacementStatus PLACED
        $new_net setDoNotTouch 1
        lappend placed $new_tie
        incr added
      }
      $net setDoNotTouch 1
    }
    global_connect
    detailed_placement
    foreach tie $placed {
      $tie setPlacementStatus FIRM
    }
  }
  return $added
}
