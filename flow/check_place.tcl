# Checks of the placed design

set failures {}

# Every endpoint is constrained
# The modes hold scan_en constant, so the check does too.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.txt
set unconstrained 0
set listing [open $report_dir/unconstrained.txt]
foreach line [split [read $listing] "\n"] {
  if {[string match "  *" $line] && [string trim $line] ne ""} {
    incr unconstrained
  }
}
close $listing
log_step "unconstrained endpoints: $unconstrained"
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints, listed in $report_dir/unconstrained.txt"
}

# Macros are legal
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
log_step "macros checked: [llength $boxes]"

# Cells are legal
if {[catch {check_placement} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set want [expr {$kind eq "GROUND" ? "VSS" : "VDD"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
log_step "supply pins off their net: $open_supplies"
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not on their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "the $net grid: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flow: FAILED: $failure"
  }
  error "flow: [llength $failures] placement checks failed"
}
log_step "placement checks passed"
