# ================================================================
#  clock_tree.tcl  Clock trees, hold and setup repair
# ================================================================

source flow/lib/common.tcl

set hold_margin 0.05

proc report_hold_stage {name} {
  global report_dir corners
  set lines {}
  foreach corner [dict keys $corners] {
    lappend lines [format "%-5s hold  WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  set channel [open $report_dir/$name.hold.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

load_stage 5_detail_place
estimate_parasitics -placement

source [expr {$clock_tree eq "clones" ? "flow/nefta_pcu/clock_clones.tcl" : "flow/nefta_pcu/clock.tcl"}]
detailed_placement
estimate_parasitics -placement
report_stage 6_1_clock_tree

# ----------------------------------------------------------------
#  Repair on the built tree
# ----------------------------------------------------------------

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_design {*}$design_repair
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
  -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent $max_buffer_share -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect

save_stage 6_clock_tree

# ----------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_clock_tree
report_hold_stage 6_clock_tree
report_worst_paths $report_dir/6_clock_tree.paths.txt slow 40
report_clock_latency > $report_dir/6_clock_tree.latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_clock_tree.electrical.txt
