# Spare cells

# Kinds in each cluster
# A late fix in metal most often needs an inversion, a two-input gate, an
# and-or term, a select or a register, and a buffer to drive a long wire.
set spare_kinds {
  sg13g2_inv_2 3
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_2 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_dfrbp_1 1
}
set tie_fanout 8

proc core_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the placed cell nearest a point
# Spares go where logic already stands, so a cluster never lands in a macro,
# a channel or the die margin.
proc nearest_cell {cells x y} {
  set best ""
  set best_distance 0
  foreach inst $cells {
    lassign [cell_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  cell_center $best
}

proc unit_center {cells prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $cells {
    if {[string match $prefix* [$inst getName]]} {
      lassign [cell_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "flow: no placed cell of $prefix for the spare clusters"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Choose the cluster sites
# Thirty-two clusters lie on an 8 x 4 grid over the core, and sixteen more
# around the scheduler, the report unit and the configuration unit, where
# functional fixes are most likely.
set cells [core_cells]
set core [$block getCoreArea]
set sites {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 8} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 8}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 4}]
    lappend sites [list grid [nearest_cell $cells $x $y]]
  }
}
set reach [expr {round(60 * $dbu)}]
foreach {unit prefix count} {sched u_sched. 6 report u_report. 5 cfg u_cfg. 5} {
  lassign [unit_center $cells $prefix] x y members
  log_step [format "%s: %d cells centred at (%.1f, %.1f)" $unit $members [expr {$x / $dbu}] [expr {$y / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2 * 3.14159265 * $index / $count}]
    lappend sites [list $unit [nearest_cell $cells [expr {$x + $reach * cos($angle)}] [expr {$y + $reach * sin($angle)}]]]
  }
}

# Put each cluster down with its tie cells
# Every data input is tied low, one tie cell for each eight inputs to keep
# to the library's fanout limit. The register hangs on the clk_core tree, so
# that a fix can use it without a new clock wire, which a metal-only change
# could not give the clock rule, and so that every register stays a timed
# endpoint. It stays out of the scan chains, since it holds a constant.
# Every spare but the register is kept from repair by dont_touch, which
# would stop the tree builder at a register.
set clock_net [[$block findBTerm clk_core] getNet]
set cluster 0
set placed 0
set ties 0
set report [open $report_dir/spare_cells.txt w]
puts $report [format "%-8s %-8s %10s %10s %s" cluster unit x_um y_um cells]
foreach site $sites {
  lassign $site unit point
  lassign $point x y
  set inputs {}
  set members {}
  dict for {kind count} $spare_kinds {
    set master [[ord::get_db] findMaster $kind]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_[llength $members]]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend members $inst
    }
  }
  set tie_master [[ord::get_db] findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie[expr {$first / $tie_fanout}]]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${cluster}_low[expr {$first / $tie_fanout}]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    set_dont_touch [get_nets [$net getName]]
    lappend members $tie
    incr ties
  }
  foreach inst $members {
    if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts $report [format "%-8d %-8s %10.1f %10.1f %d" $cluster $unit [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $members]]
  incr placed [expr {[llength $members]}]
  incr cluster
}
close $report
global_connect
detailed_placement
log_step "$cluster spare clusters, $placed cells with $ties tie cells"
