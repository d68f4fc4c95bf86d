# Shared tie cells

source flow/tie_mend.tcl

proc tie_curve_index {x y} {
  set index 0
  for {set side [expr {1 << 15}]} {$side > 0} {set side [expr {$side >> 1}]} {
    set right [expr {($x & $side) ? 1 : 0}]
    set up [expr {($y & $side) ? 1 : 0}]
    incr index [expr {$side * $side * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Collect the register and macro pins on tie cells
# Each load is keyed by its tie's value and by its zone: the fence it
# belongs to, the macro channel strip it stands in, or the open core. Other
# loads and the spare cells keep their own tie cells. Placement gave every
# load a tie cell of its own, and a tie with more loads stops the step.
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set tie_fanout [flow_env TIE_FANOUT]
set tie_cluster [expr {round([flow_env TIE_CLUSTER] * $dbu)}]
set channels [tie_channels]
array unset tie_loads
set shared_loads 0
set ties_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set counted 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] isDoNotTouch]} {
      continue
    }
    set net [$term getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([$load_master isBlock] || [$load_master isSequential])} {
          error "flow: tie cell [$inst getName] drives [llength [$net getITerms]] pins and [llength [$net getBTerms]] ports, not one load"
        }
      }
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {![[$load_inst getMaster] isBlock] && ![[$load_inst getMaster] isSequential]} {
        continue
      }
      lassign [tie_pin_point $load] x y
      set zone [tie_zone $load_inst $x $y $channels]
      lappend tie_loads([list $master $zone]) [list $load $inst $x $y]
      incr shared_loads
      if {!$counted} {
        incr ties_before
        set counted 1
      }
    }
  }
}

# Gather each zone's loads into groups
# Seeds are taken along a space-filling curve, and each seed takes its
# nearest free loads while the group's half-perimeter stays within the span.
set ties_after 0
set widest 0
set shared_nets {}
foreach key [array names tie_loads] {
  lassign $key master zone
  set loads $tie_loads($key)
  array unset bins
  set order {}
  for {set index 0} {$index < [llength $loads]} {incr index} {
    lassign [lindex $loads $index] load inst x y
    lappend bins([expr {$x / $tie_cluster}],[expr {$y / $tie_cluster}]) $index
    lappend order [list [tie_curve_index [expr {$x / [$site getWidth]}] [expr {$y / [$site getHeight]}]] $index]
    set taken($index) 0
  }
  foreach entry [lsort -integer -index 0 $order] {
    set seed [lindex $entry 1]
    if {$taken($seed)} {
      continue
    }
    lassign [lindex $loads $seed] seed_load seed_tie seed_x seed_y
    set candidates {}
    set column [expr {$seed_x / $tie_cluster}]
    set row [expr {$seed_y / $tie_cluster}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bin [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists bins($bin)]} {
          continue
        }
        foreach other $bins($bin) {
          if {$other != $seed && !$taken($other)} {
            lassign [lindex $loads $other] _ _ x y
            lappend candidates [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $other]
          }
        }
      }
    }
    set members [list $seed]
    lassign [list $seed_x $seed_x $seed_y $seed_y] x0 x1 y0 y1
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {[llength $members] == $tie_fanout} {
        break
      }
      lassign [lindex $loads [lindex $candidate 1]] _ _ x y
      set nx0 [expr {min($x0, $x)}]
      set nx1 [expr {max($x1, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 + $ny1 - $ny0 <= $tie_cluster} {
        lappend members [lindex $candidate 1]
        lassign [list $nx0 $nx1 $ny0 $ny1] x0 x1 y0 y1
      }
    }
    foreach member $members {
      set taken($member) 1
    }
    set widest [expr {max($widest, $x1 - $x0 + $y1 - $y0)}]

    # Keep the seed's tie cell and move the other loads onto its net
    set net [[lindex [lindex $loads $seed] 0] getNet]
    set xs {}
    set ys {}
    foreach member $members {
      lassign [lindex $loads $member] load inst x y
      lappend xs $x
      lappend ys $y
      if {$inst eq $seed_tie} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect $net
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
      }
    }

    # Put the tie cell at the middle of its loads, in their fence
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set seed_inst [$seed_load getInst]
    if {[[$seed_inst getMaster] isBlock]} {
      set y [expr {[[$seed_inst getBBox] yMin] - [$site getHeight]}]
    }
    set group NULL
    if {[lindex $zone 0] eq "fence"} {
      set group [$block findGroup [lindex $zone 1]]
    }
    if {[$seed_tie getGroup] ne $group} {
      if {[$seed_tie getGroup] ne "NULL"} {
        [$seed_tie getGroup] removeInst $seed_tie
      }
      if {$group ne "NULL"} {
        $group addInst $seed_tie
      }
    }
    $seed_tie setLocation [expr {$x - [[$seed_tie getMaster] getWidth] / 2}] $y
    $seed_tie setPlacementStatus PLACED

    # Hold the net together
    # Repair otherwise splits a tie net that it finds too long or too full
    # into a tie cell for each load. That took back 1,641 shared loads in the
    # first layout with shared tie cells.
    $net setDoNotTouch 1
    lappend shared_nets $net
    incr ties_after
  }
  array unset taken
}

# Legalize, and split the nets that legalizing took out of their span or zone
detailed_placement
set tie_splits [mend_tie_nets "tie sharing"]

# Hold the tie cells in place
# Later legalizing round the repairs moved a shared tie cell 37 um from its
# loads on the first layout with shared tie cells.
foreach net $shared_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

log_step [format "%d register and macro pins on %d tie cells shared out to %d, at most %d loads and %.1f um of half-perimeter each, and %d more for nets split after legalizing" \
  $shared_loads $ties_before $ties_after $tie_fanout [expr {double($widest) / $dbu}] $tie_splits]
