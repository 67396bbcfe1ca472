# ================================================================
#  detail_route.tcl  Detailed routing and antenna reroutes
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl

set ::clock_tree_built 1
load_stage 7_global_route
set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max

proc route_details {} {
  global seed route_end_round report_dir
  detailed_route -or_seed $seed -droute_end_iter $route_end_round -verbose 1 \
    -output_drc $report_dir/8_detail_route.drc.rpt
}

route_details

# ----------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------

# Diodes are added only where the routed wires still break the ratio, and
# only those nets are routed again
set round 0
while {[check_antennas] > 0 && $round < $antenna_reroutes} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  filler_placement $filler_cells
  global_connect
  route_details
  incr round
}
check_antennas -report_file $report_dir/8_detail_route.antennas.txt

save_stage 8_detail_route
