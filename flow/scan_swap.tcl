# Scan flop swap

source flow/setup.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# The twins have two pins more, which the database refuses for a master
# swap, so each flop is made anew under its own name with its connections.
# Shift enable goes on at once, and the shift data pins stay open until the
# chains are stitched by location after placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
log_step "swapped $swapped flops for scan flops"
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "flow: $left flops kept their plain cell"
}

write_db $out_dir/3_scan.odb
write_def $out_dir/3_scan.def
