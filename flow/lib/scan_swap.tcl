# ================================================================
#  scan_swap.tcl  Replace every flop by its scan twin
# ================================================================

source flow/lib/common.tcl

read_views
read_db $build_dir/2_floorplan.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# OpenROAD's scan_replace crashes here, so each flop is rebuilt under its
# own name with the same connections; the scan input is stitched after
# global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_cells [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set name  [$inst getName]
  set group [$inst getGroup]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_cells $master_name]] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
}
puts "swapped [llength $flops] flops for scan flops"

global_connect
save_stage 3_scan_swap
