# ================================================================
#  global_route.tcl  Global routing, repair, antennas and fill
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl

set ::clock_tree_built 1
load_stage 6_clock_tree

set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------

pin_access
global_route -congestion_report_file $report_dir/7_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_1_global_route

# ----------------------------------------------------------------
#  Repair on routed parasitics
# ----------------------------------------------------------------

# With the cloned gates the incremental router stopped the setup repair
# with GRT-0229 (an edge usage of 65535, a wrapped count), at 8 and at 4
# threads, so there the repair runs on the first routes and the whole
# design is routed again after it. A global route takes under a minute.
if {$clock_tree eq "clones"} {
  repair_design {*}$design_repair
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
    -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
    -max_buffer_percent $max_buffer_share -match_cell_footprint
  detailed_placement
  global_route -congestion_report_file $report_dir/7_global_route.repair_congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  global_route -start_incremental
  repair_design {*}$design_repair
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
    -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
    -max_buffer_percent $max_buffer_share -match_cell_footprint
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/7_global_route.repair_congestion.rpt
}

# ----------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/7_global_route.antennas.txt

# ----------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 7_global_route

# ----------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 7_global_route
foreach corner [dict keys $corners] {
  puts [format "%-5s hold  WNS %8.3f ns" $corner [sta::worst_slack -min -scene $corner]]
}
report_worst_paths $report_dir/7_global_route.paths.txt slow 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_global_route.electrical.txt
