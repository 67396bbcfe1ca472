# ================================================================
#  route_eco.tcl  Repair on extracted parasitics of the routed block
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl

set ::clock_tree_built 1
load_stage 8_detail_route
set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
set block [ord::get_db_block]

# ----------------------------------------------------------------
#  Extracted parasitics
# ----------------------------------------------------------------

# Detailed routes run longer than the global estimate where nets pass round
# the SRAMs, so the last repair works on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/8_1_eco.before.spef
read_spef $build_dir/8_1_eco.before.spef
report_stage 8_1_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_1_eco.before_electrical.txt

# ----------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
  -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
  -max_buffer_percent $max_buffer_share -match_cell_footprint
detailed_placement

# Every net on a new, moved or resized cell loses its detailed wires and is
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to route again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/8_1_eco.congestion.rpt

# ----------------------------------------------------------------
#  Antennas, fill and routes
# ----------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
filler_placement $filler_cells
check_placement -verbose
global_connect

detailed_route -or_seed $seed -droute_end_iter $route_end_round -verbose 1 \
  -output_drc $report_dir/8_1_eco.drc.rpt
check_antennas -report_file $report_dir/8_1_eco.antennas.txt

save_stage 8_1_eco
