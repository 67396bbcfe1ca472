# ================================================================
#  detail_place.tcl  Port buffers, repair and legal placement
# ================================================================

source flow/lib/common.tcl

load_stage 4_2_scan_stitch
set_routing_layers -signal $signal_min-$signal_max
estimate_parasitics -placement

# ----------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports passes over inputs held by case analysis
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode_net getName] -buffer_cell sg13g2_buf_4 \
  -buffer_name test_mode_input_buffer -net_name test_mode_buffered

# ----------------------------------------------------------------
#  Electrical repair
# ----------------------------------------------------------------

repair_design {*}$design_repair
detailed_placement
estimate_parasitics -placement
report_stage 5_1_repair_design

# ----------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------

source flow/nefta_pcu/eco.tcl
detailed_placement

# Legalizing moves the repaired cells, so the repair runs twice more on the
# legal placement; each round recovers about half of what was lost
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design {*}$design_repair
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
    -repair_tns 100 -match_cell_footprint
  detailed_placement
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------

save_stage 5_detail_place

estimate_parasitics -placement
report_stage 5_detail_place
report_worst_paths $report_dir/5_detail_place.paths.txt slow 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_detail_place.electrical.txt
