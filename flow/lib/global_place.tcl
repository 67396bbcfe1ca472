# ================================================================
#  global_place.tcl  Global placement with lane guides
# ================================================================

source flow/lib/common.tcl

load_stage 3_scan_swap
set_routing_layers -signal $signal_min-$signal_max
set block [ord::get_db_block]

# ----------------------------------------------------------------
#  Initial placement
# ----------------------------------------------------------------

global_placement -skip_nesterov_place -density $place_density

# ----------------------------------------------------------------
#  Guides
# ----------------------------------------------------------------

# The placer has no soft regions, so members of a guide that the initial
# placement left outside it are moved to its nearest edge before the
# Nesterov phase, which may still draw them out.
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "SUGGESTED"} continue
  set box [lindex [$region getBoundaries] 0]
  set members_expression [[odb::dbStringProperty_find $region members] getValue]
  set moved 0
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp $members_expression [$inst getName]] || [$inst isFixed]} continue
    incr members
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "guide [$region getName]: $moved of $members cells moved inside"
}

# ----------------------------------------------------------------
#  Nesterov placement
# ----------------------------------------------------------------

global_placement -skip_initial_place -density $place_density -routability_driven -timing_driven \
  -timing_driven_nets_percentage $timing_net_share -timing_driven_net_weight_max $timing_net_weight

# Timing-driven placement keeps the buffers of its repair; they need supplies
global_connect

estimate_parasitics -placement
report_stage 4_1_global_place
save_stage 4_1_global_place
