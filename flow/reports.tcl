# End-of-life timing of the routed block

source flow/routed_timing.tcl

set work [handoff_env REPORT_WORK]
set sides [handoff_env REPORT_SIDES]
set paths_file [handoff_env REPORT_PATHS]
file mkdir $work

# Group the ports by budget
set port_groups {
  samples {smp_valid smp_i[*] smp_q[*]}
  timer {tmr_time[*]}
  job {job_valid job_data[*] job_last job_ready}
  report {rpt_ready rpt_valid rpt_data[*] rpt_last}
  axi {cfg_*}
  scan {scan_in[*] scan_out[*]}
  resets {rst_core_n rst_cfg_n}
}

proc ns {value} {
  format %.4f $value
}

# Record the constraints as timed
write_sdc -digits 4 $work/effective.sdc
set figures [open $work/figures.tsv w]
puts $figures [join [list session $corner $mode [handoff_env TIMING_DB] $spef $sdc] \t]
puts $figures [join [list annotation $nets $unannotated $partial] \t]

# Summarize each path group
set groups [lsearch -all -inline -not [sta::path_group_names] unconstrained]
foreach side $sides {
  foreach group $groups {
    set worst [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
      -sort_by_slack]
    if {![llength $worst]} {
      puts $figures [join [list group $side $group none] \t]
      continue
    }
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts $figures [join [list group $side $group [ns [get_property [lindex $worst 0] slack]] [ns $total] \
      [llength $failing]] \t]
    set rank 0
    foreach path $worst {
      puts $figures [join [list path $side $group [incr rank] [ns [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}

# Write the worst path of each group in full
set paths [open $paths_file w]
puts $paths "Worst path of each group, $corner corner, $mode mode"
close $paths
foreach side $sides {
  foreach group $groups {
    report_checks -path_group [list $group] -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> $paths_file
  }
}

# Measure the clock arrival at the registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times [lmap pin [all_registers -clock $name -clock_pins] { get_property $pin arrival_max_rise }]
  if {![llength $times]} {
    error "handoff: clock $name reaches no register"
  }
  puts $figures [join [list latency $name [ns [tcl::mathfunc::min {*}$times]] \
    [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ns [tcl::mathfunc::max {*}$times]] [llength $times]] \t]
}

# Time each port group in and out
foreach {group patterns} $port_groups {
  set ports [get_ports $patterns]
  foreach direction {input output} {
    set members [lsearch -all -inline -not -exact [lmap port $ports {
      expr {[get_property $port direction] eq $direction ? [get_full_name $port] : ""}
    }] ""]
    if {![llength $members]} {
      continue
    }
    puts $figures [join [list ports $group $direction [llength $members] [join $members]] \t]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side $sides {
      report_checks $option [get_ports $members] -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -format json > $work/port_${group}_${direction}_$side.json
    }
  }
}

# Time each macro's read path
# The data outputs go straight into the read registers, so every path
# through A_DOUT is one of them.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr index
  puts $figures [join [list macro $index [$inst getName] [[$inst getMaster] getName]] \t]
  set outputs [get_pins [$inst getName]/A_DOUT*]
  foreach side $sides {
    report_checks -through $outputs -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format json > $work/macro_${index}_$side.json
  }
}
if {!$index} {
  error "handoff: the layout has no macro"
}
close $figures
log_step "$corner $mode: figures in $work, worst paths in $paths_file"
