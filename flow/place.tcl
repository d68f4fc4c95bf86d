# Global placement

source flow/setup.tcl
source flow/clock_report.tcl
source flow/tie_mend.tcl

# One tie cell for each load
# Every flop of the kit has a reset pin, and synthesis ties the pins of the
# flops without a reset to one cell. That net spans the whole core, and its
# repair buffers ran through other macros' channels with slews of 2 ns.
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 2 [get_lib_pins */sg13g2_tielo/L_LO]

# Keep each macro's interface registers at its pins
# The registers that capture a macro's data outputs are fenced into the
# strip below its pins that the floorplan leaves open, with the tie cells of
# the macro's and the registers' constant pins. The strip spans the macro's
# width, and other cells may not enter it. Write-data registers stay free,
# since the logic that feeds them lies outside the strip.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round([flow_env CHANNEL_REGISTERS] * $dbu)}]
set fenced 0
set fenced_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # The energy memories' read registers stay free. Their read-modify-write
  # goes through the merge and back to the bank's write-data register in one
  # cycle, and from a fenced register at the far end of the strip that path
  # crossed the strip twice (-1.86 ns at placement).
  if {[string match [flow_env FENCE_SKIP] [$inst getName]]} {
    continue
  }
  set members [read_registers $inst]
  # Each member's own tie cells go with it, and so do the macro's.
  foreach member [concat [list $inst] [lmap name $members { $block findInst $name }]] {
    foreach term [$member getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] != 2} {
        continue
      }
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          lappend members [[$other getInst] getName]
        }
      }
    }
  }
  set members [lsort -unique $members]
  if {![llength $members]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set region [odb::dbRegion_create $block ${name}_pins]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region ${name}_pins]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
  incr fenced [llength $members]
  lappend fenced_macros $inst
  log_step "[llength $members] read registers and tie cells of $name fenced below its pins"
}
log_step "$fenced cells fenced in all"

# Place
global_placement -timing_driven -density [flow_env PLACE_DENSITY]

# Buffer the ports
# Sign-off wants a buffer at every port that switches, and repair adds one
# only where a port's wire is long.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Take the buffers off the fenced read registers' inputs
# The timing-driven placer buffers a data output while its register is still
# far away, and the legalizer puts that buffer outside the fence, up to
# 300 um from both ends. Each register now sits below its pin.
# A chain of them comes off one buffer a round.
for {set round 0} {$round < 4} {incr round} {
  set read_buffers {}
  foreach inst $fenced_macros {
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend read_buffers [$cell getName]
        }
      }
    }
  }
  log_step "[llength $read_buffers] buffers between data outputs and read registers"
  if {![llength $read_buffers]} {
    break
  }
  remove_buffers {*}[lmap name $read_buffers { get_cells $name }]
}

# Put every tie cell at the pin it drives
# The timing-driven placer and repair build the tie cells anew after the
# fences are set, and the new ones belong to no fence. At 24 lanes 176 of
# S0's 207 tie cells stood east of the macro, and their nets ran the length
# of its channel (1,017 tracks of overflow at the channel's mouth). Each tie
# cell now goes one row below a macro pin, or onto its register, and joins
# its load's fence.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  lassign [$load getAvgXY] found x y
  if {!$found} {
    set box [$load_inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
  }
  if {[[$load_inst getMaster] isBlock]} {
    set y [expr {[[$load_inst getBBox] yMin] - round(3.78 * $dbu)}]
    set group [$block findGroup [$load_inst getName]_pins]
  } else {
    set group [$load_inst getGroup]
  }
  if {$group ne "NULL" && [$inst getGroup] ne $group} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
log_step "$moved tie cells put at their loads"
detailed_placement
check_placement -verbose

# Split the tie nets that legalizing took out of their span or zone
# A tie cell at a macro pin near the macro's corner can be pushed out of the
# channel strip, as net144 of the first placement of release 2.2 was.
mend_tie_nets placement

# Report placed timing
# Clocks are ideal until the tree is built. The slow corner carries the
# end-of-life derates of the constraints and the scan flops' setup.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/place_wns.txt
report_tns -digits 3 >> $report_dir/place_wns.txt
report_worst_paths $report_dir/place_worst_paths.txt 20
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.txt
log_step "placed timing: [string map {\n { }} [string trim [read [open $report_dir/place_wns.txt]]]]"

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
