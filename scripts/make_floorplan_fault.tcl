# ================================================================
#  make_floorplan_fault.tcl  Placed database with a misplaced SRAM
# ================================================================

source flow/nefta_pcu/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/4_2_scan_stitch.odb

# Lane 1's green SRAM goes into the frame bus channel, facing south
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_lane1.*regamma_g*" [$inst getName]]} {
    set moved $inst
  }
}
set west_edge [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
$moved setPlacementStatus PLACED
$moved setOrient R0
$moved setLocation [expr {$west_edge - [[$moved getMaster] getWidth] / 2}] [[$moved getBBox] yMin]

file mkdir $build_dir/fault
write_db $build_dir/fault/bad_floorplan.odb
