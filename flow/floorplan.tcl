# Floorplan

source flow/setup.tcl

set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc find_macro {pattern master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Measure the netlist
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    incr flop_count
    set area [master_area [[ord::get_db] findMaster [dict get $scan_twins $name]]]
  }
  set scan_area [expr {$scan_area + $area}]
}

# Take the frozen outline
# The outline was derived once, at the RTL freeze, from 52% utilization of
# the netlist with every flop counted at its scan twin's area. It is fixed
# from then on, so only its utilization is measured here.
set core_width [flow_env CORE_WIDTH]
set core_height [flow_env CORE_HEIGHT]
set die_width [flow_env DIE_WIDTH]
set die_height [flow_env DIE_HEIGHT]
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height \
    margin_x $margin_x $site_width margin_y $margin_y $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "flow: $name of $value um is off the grid of $step um"
  }
}
set utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
log_step [format "cells: %d, %.0f um2 as synthesized, %.0f um2 with %d scan flops" \
  $cell_count $cell_area $scan_area $flop_count]
log_step [format "macros: %.0f um2" $macro_area]
log_step [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization (%.0f + %.0f) / %.0f = %.1f%%" \
  $core_width $core_height $die_width $die_height $scan_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100 * $utilization}]]
set planned [flow_env CORE_UTILIZATION]
if {abs($utilization - $planned) > 0.04} {
  error [format "flow: the netlist fills %.1f%% of the frozen core, more than 4 points from %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $planned}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Place the macros
# Macros are found by unit, index and master, whatever the wrapper instance
# inside the unit is called. Each column runs from the north edge down, with a channel below every
# macro for its pins and the registers at them. A macro's x sits 0.42 um
# past the site grid, where its pins meet the routing tracks.
set channel [flow_env MACRO_CHANNEL]
set pin_offset 0.42
set columns {
  west {
    {u_capture.*0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_capture.*1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_capture.*2.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_groups.*0.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist}
    {u_groups.*1.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist}
  }
  east {
    {u_accum.*0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_accum.*1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_accum.*2.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist}
    {u_report.*.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist}
  }
  north {
    {u_code.*.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist}
  }
}
set macros {}
dict for {column members} $columns {
  set top_edge $core_ury
  foreach member $members {
    set inst [find_macro {*}$member]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    switch $column {
      west { set x $core_llx }
      east { set x [expr {$core_urx - $width - $pin_offset}] }
      north { set x [expr {($core_llx + $core_urx - $width) / 2}] }
    }
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-9) * $site_width + $pin_offset}]
    set y [expr {$core_lly + floor(($top_edge - $height - $core_lly) / $row_height + 1e-9) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    log_step [format "%-5s %-34s at (%.2f, %.2f), channel down to %.2f" $column [$inst getName] $x $y [expr {$y - $channel}]]
    lappend macros [list $inst $x $y $width $height]
    set top_edge [expr {$y - $channel}]
  }
  set band [expr {$top_edge - $core_lly}]
  log_step [format "%s column ends %.2f um above the core's south edge" $column $band]
  if {$band < 150} {
    error "flow: the $column column leaves a south band of [format %.0f $band] um, under the 150 um that its channels drain through"
  }
}

# Keep the channels for pins and interface registers
# The strip right below a macro's pins is left open for the registers at its
# data outputs, and the rest of the channel is kept free of cells so that
# the pin nets can leave it. A partial blockage was tried first, and the
# placer kept it empty all the same.
set register_strip [flow_env CHANNEL_REGISTERS]
foreach macro $macros {
  lassign $macro inst x y width height
  odb::dbBlockage_create $block \
    [expr {round($x * $dbu)}] [expr {round(($y - $channel) * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round(($y - $register_strip) * $dbu)}]
}
cut_rows -halo_width_x 4 -halo_width_y 4

# Place the pins on the south edge
set pin_order {}
set order_file [open [flow_env PIN_ORDER]]
foreach line [split [read $order_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} {
    lappend pin_order $line
  }
}
close $order_file
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach port $ports {
  if {$port ni $pin_order} {
    error "flow: port $port is missing from the pin order"
  }
}
foreach port $pin_order {
  if {$port ni $ports} {
    error "flow: the pin order names $port, which the design lacks"
  }
}
set pin_pitch [expr {floor($core_width / [llength $pin_order] / $site_width) * $site_width}]
set first_x [expr {$core_llx + ($core_width - $pin_pitch * ([llength $pin_order] - 1)) / 2}]
set first_x [expr {floor($first_x / $site_width) * $site_width}]
log_step [format "pins: %d on the south edge from x = %.2f, %.2f um apart" [llength $pin_order] $first_x $pin_pitch]
set index 0
foreach port $pin_order {
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$first_x + $index * $pin_pitch}] 0] \
    -force_to_die_boundary
  incr index
}

# Power grid
source flow/pdn.tcl

# Routing layers
set_routing_layers -signal [flow_env ROUTE_LAYERS]

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
