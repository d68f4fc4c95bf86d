# Clock tree figures

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Find the registers that capture a macro's data outputs
# A data output goes straight into its register, through buffers and
# inverters at most.
proc read_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          lappend found [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Measure each macro with its read registers
proc report_skew_groups {file limit} {
  set table [open $file w]
  puts $table [format "%-34s %9s %9s %9s %9s %9s" macro registers macro_ns first_ns last_ns spread_ns]
  set worst 0.0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set registers [read_registers $inst]
    set macro_time [clock_arrival $name/A_CLK]
    if {![llength $registers]} {
      puts $table [format "%-34s %9d %9.3f (no register at the data outputs)" $name 0 $macro_time]
      continue
    }
    set times [lmap register $registers { clock_arrival $register/CLK }]
    set low [tcl::mathfunc::min $macro_time {*}$times]
    set high [tcl::mathfunc::max $macro_time {*}$times]
    set spread [expr {$high - $low}]
    set worst [expr {max($worst, $spread)}]
    puts $table [format "%-34s %9d %9.3f %9.3f %9.3f %9.3f" $name [llength $registers] $macro_time \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
  }
  puts $table [format "worst spread %.3f ns, limit %.3f ns" $worst $limit]
  close $table
  return $worst
}

proc mean_insertion {clock} {
  set times [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Insertion delay of each clock at its register clock pins
proc report_insertion {file} {
  set table [open $file w]
  set means {}
  foreach clock {clk_core clk_cfg} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend times [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts $table [format "%-9s sinks %6d min %.3f mean %.3f max %.3f spread %.3f ns" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  puts $table [format "clk_core - clk_cfg mean insertion %.3f ns" [expr {[dict get $means clk_core] - [dict get $means clk_cfg]}]]
  close $table
}

# Worst setup and hold slack by scene, and the totals
proc report_slacks {file} {
  set table [open $file w]
  foreach scene {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $table [format "%-4s %-5s worst %s" $scene $kind [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]]
    }
  }
  puts $table [format "setup tns %.3f hold tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $table
}
