# ================================================================
#  final.tcl  Routed database, DEF, netlist and parasitics
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl
source flow/lib/parasitics.tcl

set ::clock_tree_built 1
load_stage 8_2_eco
set block [ord::get_db_block]

# ----------------------------------------------------------------
#  Names
# ----------------------------------------------------------------

# Synthesis names a flop that drives an output port straight after the
# port (the frame bus's stage-2 flops get their register names there). A
# SPEF reader then takes a node of the port's net for a pin of the flop, so
# such flops get a _q suffix here, listed for the scan shift comparison.
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set renamed [open $report_dir/9_final.renamed.txt w]
foreach inst [$block getInsts] {
  set old_name [$inst getName]
  if {![dict exists $ports [string map {\\ ""} $old_name]]} continue
  if {[regexp {^(.+)\\\[(\d+)\\\]$} $old_name all base bit]} {
    $inst rename "${base}_q\\\[$bit\\\]"
  } else {
    $inst rename "${old_name}_q"
  }
  puts $renamed [list $old_name [$inst getName]]
}
close $renamed

# ----------------------------------------------------------------
#  Views
# ----------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog -remove_cells [concat $filler_cells $antenna_diode] $build_dir/9_final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build_dir/9_final_power.v

# ----------------------------------------------------------------
#  Extraction
# ----------------------------------------------------------------

# The nominal extraction goes to 9_final.spef, and each corner's copy with
# its capacitance scale to 9_final.CORNER.spef (flow/lib/parasitics.tcl)
read_corner_parasitics 9_final

# ----------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------

report_stage 9_final
foreach corner [dict keys $corners] {
  puts [format "%-5s hold  WNS %8.3f ns" $corner [sta::worst_slack -min -scene $corner]]
}
report_worst_paths $report_dir/9_final.paths.txt slow 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final.electrical.txt
