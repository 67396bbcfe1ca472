# ================================================================
#  clock_tree.tcl  Clock tree stage on the placed block
# ================================================================

source flow/lib/common.tcl

load_stage 5_detail_place
set_routing_layers -signal $signal_min-$signal_max
estimate_parasitics -placement

source flow/nefta_pcu/clock.tcl
detailed_placement
check_placement -verbose

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

save_stage 6_clock_tree

report_stage 6_clock_tree
report_clock_skew > $report_dir/6_clock_tree.skew.txt
report_clock_latency > $report_dir/6_clock_tree.latency.txt
