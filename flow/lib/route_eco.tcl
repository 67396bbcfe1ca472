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
repair_design {*}$design_repair

# Nets that the router took round an SRAM keep slow edges after repair,
# because the repair buffers them by their Steiner length. Each net whose
# slew at the slow corner exceeds 1.6 ns (the Liberty limit is 2.5 ns, and
# sign-off extracts 12% more capacitance there) gets an sg13g2_buf_8 beside
# its driver, which then drives only the short wire to it.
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
detailed_placement

# Every net on a new, moved or resized cell, or on a cell beside one, loses
# its detailed wires and is routed again. Reused wires into the SRAM pins
# hold off-grid steps that the router cannot read back (DRT-1010), so the
# nets on macro pins are routed again as well.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  dict set changed $name $inst
}
set reach [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set rows {}
foreach inst [dict values $changed] {
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $reach}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near [expr {[[$inst getMaster] isBlock] || [dict exists $changed [$inst getName]]}]
  set row [expr {[$box yMin] / $reach}]
  foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {$near || ![dict exists $rows $key]} continue
    foreach span [dict get $rows $key] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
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

# The incremental route of these nets ran for over half an hour in maze
# routing on one thread in runs M and O (GRT-0232 in run M). The router
# cannot reuse the old wires into the SRAM pins either (DRT-1010), so every
# signal net loses its wires and is routed again from a full global route.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_report_file $report_dir/8_1_eco.congestion.rpt

# Antenna diodes go in on the new global routes, as in the global-route
# stage. Inserted only after the detailed route, 124 of them moved enough
# cells that the reroute took 25 minutes and left 126 nets over.
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------
#  Fill, routes and antennas
# ----------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect

proc route_details {} {
  global seed route_end_round report_dir
  detailed_route -or_seed $seed -droute_end_iter $route_end_round -verbose 1 \
    -output_drc $report_dir/8_1_eco.drc.rpt
}

# Should the router still refuse a reused wire, every signal net is routed
# again from its global route
if {[catch route_details message]} {
  puts "ECO route stopped ($message); all signal wires are routed again"
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_details
}

# No antenna round follows the full route here. After the ECO's reroute,
# each round's diodes moved enough cells that the router took 25 to 35
# minutes to converge again and left as many nets over as before (124 and
# then 126 in run O).
check_antennas -report_file $report_dir/8_1_eco.antennas.txt

save_stage 8_1_eco
