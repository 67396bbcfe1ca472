# ================================================================
#  floorplan.tcl  Floorplan stage: netlist to placed macros and grid
# ================================================================

source flow/lib/common.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $sdc_func
source $rc_script

# ABC's buffers go; repair rebuilds what the layout needs
remove_buffers

source flow/nefta_pcu/floorplan.tcl

repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

report_design_area
save_stage 2_floorplan
