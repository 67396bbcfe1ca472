# ================================================================
#  route_eco.tcl  Repair on extracted parasitics of the routed block
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco_sizing.tcl

set ::clock_tree_built 1
load_stage 8_detail_route
set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
set block [ord::get_db_block]
corner_wire_rc

# ----------------------------------------------------------------
#  Placement bookkeeping
# ----------------------------------------------------------------

# Name, location and master of every cell
proc placement_snapshot {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $placed
}

# Cells that are new, moved or resized since the snapshot
proc changed_cells {placed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    dict set changed $name $inst
  }
  return $changed
}

# Every placed standard cell that is not in the given set, fill aside, is
# locked, so that legalization moves only new and resized cells. Diodes and
# repair buffers placed among unlocked cells once moved their neighbours up
# to 100 rows and set off a reroute of 25 to 35 minutes (run O). With the
# fill locked as well, legalization found no room for 24 of 57 resized
# cells (DPL-0036).
proc lock_cells_except {free} {
  global filler_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] in $filler_cells} continue
    if {[dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets on the given cells lose their detailed wires
proc destroy_wires_on {cells} {
  set nets {}
  foreach inst [dict values $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

proc destroy_all_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_details {} {
  global seed route_end_round report_dir
  detailed_route -or_seed $seed -droute_end_iter $route_end_round -verbose 1 \
    -output_drc $report_dir/8_1_eco.drc.rpt
}

# Should the router refuse a wire that it reads back (DRT-1010 on a
# non-orthogonal wire, runs L and N), every signal net is routed again
# from a full global route
proc route_details_or_all {} {
  global antenna_diode antenna_rounds antenna_margin filler_cells
  if {[catch route_details message]} {
    puts "ECO route stopped ($message); all signal wires are routed again"
    remove_fillers
    destroy_all_signal_wires
    global_route
    set locked [lock_cells_except {}]
    repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
    unlock_cells $locked
    filler_placement $filler_cells
    global_connect
    route_details
  }
}

# ----------------------------------------------------------------
#  Round 1: repair on the stage's routes, then a full reroute
# ----------------------------------------------------------------

# Detailed routes run longer than the global estimate where nets pass round
# the SRAMs, so the repair works on extracted parasitics
read_corner_parasitics 8_1_eco.before
report_stage 8_1_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_1_eco.before_electrical.txt

set placed [placement_snapshot]
remove_fillers
global_route -start_incremental
repair_design {*}$design_repair

# Nets that the router took round an SRAM keep slow edges after repair,
# because the repair buffers them by their Steiner length. Each net whose
# slew at the slow corner exceeds 1.6 ns (the Liberty limit is 2.5 ns)
# gets an sg13g2_buf_8 beside its driver, which then drives only the short
# wire to it.
set_max_transition 1.6 [current_design]
report_check_types -max_slew -violators > $report_dir/8_1_eco.slew.txt
set slow_nets {}
set channel [open $report_dir/8_1_eco.slew.txt]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all instance_name pin_name]} continue
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
  dict set slow_nets [$net getName] $net
}
close $channel
set_max_transition 10 [current_design]

set slow_master [[ord::get_db] findMaster sg13g2_buf_8]
set slow_count 0
dict for {name net} $slow_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set buffer [odb::dbInst_create $block $slow_master eco_slew_$slow_count]
  set buffered [odb::dbNet_create $block eco_slew_${slow_count}_net]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr slow_count
}
puts "ECO buffers on slow nets: $slow_count"
global_connect

# Cells keep their footprint: resizing across footprints moved cells up to
# 110 um in legalization and the incremental global route then overflowed
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
  -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
  -max_buffer_percent $max_buffer_share -match_cell_footprint
set locked [lock_cells_except [changed_cells $placed]]
detailed_placement
unlock_cells $locked
puts "ECO round 1 cells changed: [dict size [changed_cells $placed]]"

# The incremental route of the changed nets ran for over half an hour in
# maze routing on one thread in runs M and O (GRT-0232 in run M), and the
# router could not reuse the old wires into the SRAM pins (DRT-1010, runs
# L and N), so every signal net loses its wires and is routed again from a
# full global route.
destroy_all_signal_wires
global_route -congestion_report_file $report_dir/8_1_eco.congestion.rpt

# Antenna diodes go in on the new global routes, as in the global-route
# stage, with every other cell held in place
set locked [lock_cells_except {}]
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
unlock_cells $locked
check_placement -verbose

filler_placement $filler_cells
check_placement -verbose
global_connect
route_details_or_all

# ----------------------------------------------------------------
#  Round 2: sizing on the new routes, then a full reroute
# ----------------------------------------------------------------

# The full reroute changes every wire, so the routed block is extracted
# again and sized where it still misses. Sizing by replace_cell keeps the
# extracted parasitics (flow/lib/eco_sizing.tcl) and is judged on them.
# The resizer's own setup repair is left out here: on run P's first reroute
# it took the slow corner from -0.233 ns to -0.420 ns as it read it, with
# estimated wires on the nets it changed.
#
# Routing only the changed nets did not work here: with 124 nets' wires
# removed, the detailed route routed every net again over the old wires
# (33,435 violations in its first iteration, and six left after twenty
# iterations), with the extraction in a session of its own and the cells
# locked. The sized block is therefore routed again from a full global
# route, as in round 1, with only the sized and new cells free to move.
read_corner_parasitics 8_1_eco.round2
report_stage 8_1_eco_round2_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/8_1_eco.round2_electrical.txt

set placed [placement_snapshot]
remove_fillers
if {[sta::worst_slack -min -scene fast] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
    -max_buffer_percent $max_buffer_share -match_cell_footprint
  global_route -end_incremental
}
upsize_electrical 4 $report_dir/8_1_eco.round2_sizing.txt
size_setup slow $setup_margin 4 $report_dir/8_1_eco.round2_paths.txt
size_clock_leaves slow $setup_margin $report_dir/8_1_eco.round2_clock.txt
size_setup slow $setup_margin 2 $report_dir/8_1_eco.round2_paths.txt
report_stage 8_1_eco_round2_sized

set locked [lock_cells_except [changed_cells $placed]]
detailed_placement
unlock_cells $locked
puts "ECO round 2 cells changed: [dict size [changed_cells $placed]]"

destroy_all_signal_wires
global_route -congestion_report_file $report_dir/8_1_eco.congestion_round2.rpt
set locked [lock_cells_except {}]
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
unlock_cells $locked
check_placement -verbose
filler_placement $filler_cells
global_connect
route_details_or_all

# No antenna round follows the full route: each took 25 to 35 minutes in
# run O, and in run P a detailed route of a few changed nets routed every
# net again (round 2 above)
check_antennas -report_file $report_dir/8_1_eco.antennas.txt

save_stage 8_1_eco
