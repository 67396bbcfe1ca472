# ================================================================
#  route_eco.tcl  Repair on extracted parasitics of the routed block
# ================================================================

source flow/lib/common.tcl
source flow/nefta_pcu/route.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco_place.tcl

set ::clock_tree_built 1
load_stage 8_detail_route
set_routing_layers -signal $route_min-$signal_max -clock $clock_min-$signal_max
set block [ord::get_db_block]
corner_wire_rc

proc destroy_all_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}


# Should the router refuse a wire that it reads back (DRT-1010 on a
# non-orthogonal wire, runs L and N), every signal net is routed again
# from a full global route
proc route_details_or_all {} {
  global antenna_diode antenna_rounds antenna_margin filler_cells
  if {[catch {route_details 8_1_eco} message]} {
    puts "ECO route stopped ($message); all signal wires are routed again"
    remove_fillers
    destroy_all_signal_wires
    global_route
    set locked [lock_cells_except {}]
    repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
    unlock_cells $locked
    filler_placement $filler_cells
    global_connect
    route_details 8_1_eco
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

# SRAM outputs
# A read register that placement drew far from its SRAM output leaves the
# pin a long wire. The pin's limit is 64 fF, and run R's final extraction
# read 61.5 fF of wire on A_DOUT[9] of lane 1's red SRAM, whose register
# lay 237 um away (about 0.26 fF a micron at the slow corner). Each output
# whose farthest load lies more than 150 um away therefore gets an
# sg13g2_buf_4 in front of the pin, just outside the halo, which then
# drives the long wire. The read path has about 1.5 ns of slack.
set sram_output_reach 150.0
set sram_output_master [[ord::get_db] findMaster sg13g2_buf_4]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_output_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set reach 0.0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set box [$load getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                           abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
      set reach [expr {max($reach, $distance)}]
    }
    if {$reach <= $sram_output_reach} continue
    set buffer [odb::dbInst_create $block $sram_output_master eco_sram_out_$sram_output_count]
    set buffered [odb::dbNet_create $block eco_sram_out_${sram_output_count}_net]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered

    # Beside the macro edge that holds the pin
    set halo [expr {round($sram_halo * $dbu)}]
    set width [$sram_output_master getWidth]
    set height [$sram_output_master getHeight]
    set x [expr {$pin_x - $width / 2}]
    set y [expr {$pin_y - $height / 2}]
    set edges [list \
      [list [expr {$pin_y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $halo - $height}]] \
      [list [expr {[$macro_box yMax] - $pin_y}] $x [expr {[$macro_box yMax] + $halo}]] \
      [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo - $width}] $y] \
      [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $halo}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] edge_distance x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "ECO buffer on %s/%s, farthest load %.1f um" [$inst getName] [[$iterm getMTerm] getName] $reach]
    incr sram_output_count
  }
}
puts "ECO buffers on SRAM outputs: $sram_output_count"
global_connect

# Cells keep their footprint: resizing across footprints moved cells up to
# 110 um in legalization and the incremental global route then overflowed
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
  -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin \
  -max_buffer_percent $max_buffer_share -match_cell_footprint

# The repairs above time each net they create with no wire (EST-0027), so
# their new buffers come out small: on run P's first reroute, sg13g2_buf_1
# repair buffers drove the SRAM data inputs over 130 to 390 um and 20
# SRAM pins missed their slew limit (up to 1.00 ns against 0.595 ns).
# Every net is about to be routed again, so the design is repaired once
# more on placement estimates, which give the new nets their wires.
estimate_parasitics -placement
repair_design {*}$design_repair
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

# The sizing and antenna rounds on these routes follow in a session of
# their own (flow/lib/route_eco_size.tcl): in this session, whose global
# route is loaded, every later detailed route routed every net again over
# the old wires (runs/routing.rst, section 7)
check_antennas -report_file $report_dir/8_1_eco.antennas.txt

save_stage 8_1_eco
