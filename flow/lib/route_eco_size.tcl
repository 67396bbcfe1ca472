# ================================================================
#  route_eco_size.tcl  Antenna and sizing rounds on the routed ECO
# ================================================================

# Loads the block that the routed ECO (flow/lib/route_eco.tcl) routed
# again in full, and in this session, which runs no global route, each
# detailed route after a change routes only what the change touched: the
# antenna rounds of the detailed-route stage, and a test on run P's ECO
# database (56 diodes, 634 violations in the first iteration, one minute),
# worked so. In the ECO's own session, after its global route, the same
# antenna round routed every net again over the old wires (34,432
# violations in the first iteration). The rounds below therefore change
# cells only, with every wire and guide kept, and add no buffer, whose new
# net would need a global route.

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco_sizing.tcl
source flow/lib/eco_place.tcl

set ::clock_tree_built 1
load_stage 8_1_eco
set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
corner_wire_rc

# Diodes where the detailed wires break an antenna ratio, placed with
# every other cell held, and routed incrementally
proc antenna_rounds {rounds} {
  global antenna_diode antenna_margin filler_cells
  set round 0
  while {[check_antennas] > 0 && $round < $rounds} {
    remove_fillers
    set locked [lock_cells_except {}]
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
    unlock_cells $locked
    filler_placement $filler_cells
    global_connect
    route_details 8_2_eco
    require_clean_route 8_2_eco
    incr round
  }
}

# Clock pins are held to the sign-off's clock-pin slew at the slow corner
# too, which the flow times. The sign-off judges 150 ps at the typical
# corner; on run P's final database the worst clock pin read 167.3 ps
# there and 204 ps at the slow corner, so 165 ps at the slow corner keeps
# about a tenth in hand.
set clock_pin_slew 0.165

# One sizing round: the routed block is extracted, drivers of pins over a
# slew or capacitance limit (clock pins included) go up in size, cells of
# setup paths below the margin and clock leaves at their registers are
# sized by the timer's reading, each in place (flow/lib/eco_sizing.tcl).
# Returns the number of changed cells.
proc sizing_round {name} {
  global report_dir setup_margin filler_cells clock_pin_slew clock_tree
  read_corner_parasitics $name
  set_max_transition -clock_path $clock_pin_slew [all_clocks]
  report_stage ${name}_routed
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/$name.electrical.txt

  remove_fillers
  build_row_index
  set placed [placement_snapshot]
  upsize_electrical 4 $report_dir/$name.sizing.txt
  size_setup slow $setup_margin 4 $report_dir/$name.paths.txt
  size_clock_leaves slow $setup_margin $report_dir/$name.clock.txt
  size_setup slow $setup_margin 2 $report_dir/$name.paths.txt
  if {$clock_tree eq "clones"} {
    size_hold 0.010
  }
  report_stage ${name}_sized
  set changed [changed_cells $placed]
  set count [dict size $changed]
  puts "ECO $name cells resized: $count"
  set patched 0
  dict for {cell_name inst} $changed {
    incr patched [patch_guides $inst]
  }
  puts "ECO $name pins given guides: $patched"

  # Wires of the nets on the changed cells go: left in place, their old
  # pin vias shorted the new pins and the router stopped at 232 Metal1
  # violations. The guides stay, so the router routes these nets again
  # inside them.
  puts "ECO $name nets to route again: [destroy_wires_on $changed]"

  check_placement -verbose
  filler_placement $filler_cells
  global_connect
  return $count
}

antenna_rounds $antenna_reroutes

# Each round is judged on a fresh extraction of the routes that the last
# one left, since the router's repair of the touched nets changes their
# wires
foreach name {8_2_eco.round1 8_2_eco.round2 8_2_eco.round3} {
  if {[sizing_round $name] == 0} break
  route_details 8_2_eco
  require_clean_route 8_2_eco
  antenna_rounds $antenna_reroutes
}

check_antennas -report_file $report_dir/8_2_eco.antennas.txt

save_stage 8_2_eco
