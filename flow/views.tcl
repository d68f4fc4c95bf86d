# Hand-off views of the routed block

source flow/routed_timing.tcl

set top [handoff_env DESIGN_TOP]
set views [handoff_env VIEWS_DIR]
set work [handoff_env VIEWS_WORK]
set corner_name [handoff_env VIEW_CORNER_NAME]
file mkdir $views $work

# Write the corner's timing model
if {[info exists ::env(VIEW_MODEL)]} {
  set liberty $work/${top}_${corner_name}_raw.lib
  write_timing_model -library_name ${top}_$corner_name -cell_name $top $liberty
  log_step "wrote $liberty"

  # Time each output from each clock
  # The model's clock-to-output arcs come without the derates, and these
  # derated arrivals scale them afterwards.
  set flat $work/$corner_name
  file mkdir $flat
  write_sdc -digits 4 $flat/effective.sdc
  foreach clock [all_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        report_checks -from $clock -${edge}_to [all_outputs] -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -format json > $flat/outputs-[get_name $clock]-$side-$edge.json
      }
    }
  }
}

# Write the abstract
# Every signal layer is blocked over the whole die. TopMetal1 keeps only the
# supply straps, as pins, so that the chip's TopMetal2 can reach them.
if {[info exists ::env(VIEW_LEF)]} {
  set abstract $work/abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set blocked [handoff_env VIEW_BLOCKED_LAYERS]
  set stream [open $abstract]
  set text [read $stream]
  close $stream

  # Drop the obstructions of the other layers
  set kept {}
  set layer ""
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer ni $blocked} {
        continue
      }
    } elseif {$inside && $layer ni $blocked} {
      continue
    }
    lappend kept $line
  }
  set lef $views/$top.lef
  set stream [open $lef w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  log_step "wrote $lef with obstructions on $blocked"
}

# Write the mode's constraints as timed
if {[info exists ::env(VIEW_SDC)]} {
  set constraints $views/${top}_$mode.sdc
  write_sdc -digits 4 $constraints
  log_step "wrote $constraints"
}

# Time the ports that the views check compares
if {[info exists ::env(VIEW_CHECK_PORTS)]} {
  set index 0
  set table [open $work/flat_ports.tsv w]
  foreach name [handoff_env VIEW_CHECK_PORTS] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    incr index
    puts $table [join [list $index $name $direction] \t]
    foreach side {max min} {
      report_checks $option $port -path_delay $side -format json > $work/flat_${index}_$side.json
    }
  }
  close $table
  log_step "flat timing of $index ports in $work"
}
