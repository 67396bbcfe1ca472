# ================================================================
#  eco_sizing.tcl  Upsizing on extracted parasitics of a routed block
# ================================================================

# The resizer's repairs drop the extracted parasitics of every net they
# touch and time those nets with no wire at all (EST-0027, wire load
# models), so on a routed block they judge a resized driver by a load it
# does not see. replace_cell keeps each net's extracted parasitics, since
# the net and its pins stay the same: the procedures below size cells up
# by it and keep a round only when the timing it reads improves.

# Footprint of each cell of the slow corner's cell Liberty; the timer
# gives Tcl no footprint property
proc liberty_footprints {} {
  global platform_dir corners
  set footprints {}
  set channel [open $platform_dir/lib/[lindex [dict get $corners slow] 0]]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line all name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?\s*;} $line all footprint]} {
      dict set footprints $cell $footprint
    }
  }
  close $channel
  if {![dict size $footprints]} {
    error "no cell_footprint read from the slow cell Liberty"
  }
  return $footprints
}
set footprints [liberty_footprints]

# Cells of the same footprint and base name as a master, smallest first
proc footprint_masters {master_name} {
  global dont_use footprints
  if {![regexp {^(.+)_(\d+)$} $master_name all base size]} {
    return {}
  }
  if {![dict exists $footprints $master_name]} {
    return {}
  }
  set footprint [dict get $footprints $master_name]
  set masters {}
  foreach candidate [get_lib_cells -quiet */${base}_*] {
    set name [get_name $candidate]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name all other]} continue
    if {$name in $dont_use && $name ne $master_name} continue
    if {![dict exists $footprints $name] || [dict get $footprints $name] ne $footprint} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    lappend masters [list $other $name]
  }
  return [lmap pair [lsort -unique -integer -index 0 $masters] {lindex $pair 1}]
}

# Larger cells of the same footprint, smallest first
proc larger_masters {master_name} {
  set masters [footprint_masters $master_name]
  set index [lsearch -exact $masters $master_name]
  if {$index < 0} {
    return {}
  }
  lrange $masters [expr {$index + 1}] end
}

# Up to two sizes either side of a master, nearest first
proc neighbour_masters {master_name} {
  set masters [footprint_masters $master_name]
  set index [lsearch -exact $masters $master_name]
  if {$index < 0} {
    return {}
  }
  set neighbours {}
  foreach offset {1 -1 2 -2} {
    set other [expr {$index + $offset}]
    if {$other >= 0 && $other < [llength $masters]} {
      lappend neighbours [lindex $masters $other]
    }
  }
  return $neighbours
}

# ----------------------------------------------------------------
#  Resizing in place on a routed block
# ----------------------------------------------------------------

# Each size is tried in place: the cell takes free space beside it (fill
# removed), so that no other cell moves, and each of its signal pins must
# keep half its area inside the Metal1 guides of its net, or as much as it
# had there. The wires of the changed cells' nets are then removed and the
# router routes them again inside their old guides. Three tests on the
# routed ECO database decided the rule:
# - legalized by detailed_placement, resized cells moved out of their
#   nets' guides, and the detailed route stopped at 370 violations with
#   pins it could not reach ("pin not visited");
# - kept in place with pins that merely overlapped their guides, and the
#   old wires left on, the old pin vias shorted the new pins, some pins
#   were still not reached, and the route stuck at 232 violations;
# - with pins held wholly inside their guides the route was clean, but
#   fewer cells could be sized (-0.090 ns); on that database the rule
#   above sized 19 more cells, and the route ended clean at -0.076 ns.
# A smaller clock leaf buffer has its pins where the large one had none of
# its nets' guides, so no leaf could be sized by that rule. Clock leaves
# may therefore leave their guides by up to 12 um, and get new guides
# joining each such pin to its net's nearest Metal1 guide (patch_guides).
# On run Q's final database five leaves went from sg13g2_buf_16 to
# sg13g2_buf_4, six pins got guides, the route began with 3 violations
# and ended clean, and the slow setup went from -0.074 ns to -0.031 ns.

# Standard cells of each row, by the row's lower edge, sorted by their
# left edges; the row segments that the SRAM halos leave, and each row's
# orientation
proc build_row_index {} {
  global row_index row_segments row_orient row_levels site
  set row_index [dict create]
  set row_segments [dict create]
  set row_orient [dict create]
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
  }
  set row_levels [lsort -integer [dict keys $row_segments]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y cells} $row_index {
    dict set row_index $y [lsort -integer -index 0 $cells]
  }
}

proc db_instance {inst} {
  sta::sta_to_db_inst $inst
}

# Free spaces of a row that meet the window from low to high, leaving out
# the named cell
proc row_gaps {y low high name} {
  global row_index row_segments
  if {![dict exists $row_segments $y]} {
    return {}
  }
  set cells {}
  if {[dict exists $row_index $y]} {
    set cells [dict get $row_index $y]
  }
  set gaps {}
  foreach segment [dict get $row_segments $y] {
    lassign $segment segment_low segment_high
    if {$segment_high <= $low || $segment_low >= $high} continue
    set start [lsearch -bisect -integer -index 0 $cells $low]
    set edge $segment_low
    set index [expr {max($start - 1, 0)}]
    if {$index > 0} {
      set edge [expr {max($edge, [lindex $cells [expr {$index - 1}] 1])}]
    }
    for {} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x0 x1 other
      if {$other eq $name || $x1 <= $segment_low} continue
      if {$x0 >= $segment_high || $x0 >= $high + 100000} break
      if {$x0 > $edge} {
        lappend gaps [list $edge $x0]
      }
      set edge [expr {max($edge, $x1)}]
    }
    if {$segment_high > $edge} {
      lappend gaps [list $edge $segment_high]
    }
  }
  set near {}
  foreach gap $gaps {
    if {[lindex $gap 1] > $low && [lindex $gap 0] < $high} {
      lappend near $gap
    }
  }
  return $near
}

# Area of a pin inside the Metal1 guides of its net
proc guide_overlap {iterm} {
  set pin [$iterm getBBox]
  set area 0.0
  foreach guide [[$iterm getNet] getGuides] {
    if {[[$guide getLayer] getName] ne "Metal1"} continue
    set box [$guide getBox]
    set width [expr {min([$box xMax], [$pin xMax]) - max([$box xMin], [$pin xMin])}]
    set height [expr {min([$box yMax], [$pin yMax]) - max([$box yMin], [$pin yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

proc signal_iterms {db_inst} {
  set iterms {}
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
    lappend iterms $iterm
  }
  return $iterms
}

# Each pin's area inside its guides as the router left it, taken before
# the cell's first change in this session
set routed_overlap [dict create]
proc note_routed_overlap {db_inst} {
  global routed_overlap
  foreach iterm [signal_iterms $db_inst] {
    set key [$db_inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $routed_overlap $key]} {
      dict set routed_overlap $key [guide_overlap $iterm]
    }
  }
}

# A pin keeps half its area inside its Metal1 guides, or as much as it had
# there as routed
proc pin_in_guides {db_inst iterm} {
  global routed_overlap
  set pin [$iterm getBBox]
  set area [expr {double([$pin dx]) * [$pin dy]}]
  set before [dict get $routed_overlap [$db_inst getName]/[[$iterm getMTerm] getName]]
  set now [guide_overlap $iterm]
  expr {$now > 0 && $now >= min($before, 0.5 * $area)}
}

# Nearest Metal1 guide of a pin's net to the pin's centre, as its box and
# distance, or an empty list
proc nearest_metal1_guide {iterm} {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  foreach guide [[$iterm getNet] getGuides] {
    if {[[$guide getLayer] getName] ne "Metal1"} continue
    set box [$guide getBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $box $distance]
    }
  }
  return $best
}

# With guide_patching on (clock leaves only), a pin that leaves its guides
# is allowed where a Metal1 guide of its net lies within guide_reach of
# it; patch_guides then joins it to that guide
set guide_patching 0
set guide_reach 12000
proc pins_in_guides {db_inst} {
  global guide_patching guide_reach
  foreach iterm [signal_iterms $db_inst] {
    if {[pin_in_guides $db_inst $iterm]} continue
    if {!$guide_patching} {
      return 0
    }
    set nearest [nearest_metal1_guide $iterm]
    if {![llength $nearest] || [lindex $nearest 1] > $guide_reach} {
      return 0
    }
  }
  return 1
}

# Guides for each pin of a changed cell that left its guides: Metal1 over
# the pin's gcell, and Metal2 and Metal3 over the box that holds that
# gcell and the nearest Metal1 guide of the net. Returns the number of
# pins given guides.
proc patch_guides {db_inst} {
  set tech [ord::get_db_tech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set metal3 [$tech findLayer Metal3]
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set added 0
  foreach iterm [signal_iterms $db_inst] {
    if {[pin_in_guides $db_inst $iterm]} continue
    set nearest [nearest_metal1_guide $iterm]
    if {![llength $nearest]} {
      error "no Metal1 guide on [[$iterm getNet] getName]"
    }
    set box [lindex $nearest 0]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set column [expr {[lsearch -bisect -integer $xs $x]}]
    set row [expr {[lsearch -bisect -integer $ys $y]}]
    set x0 [lindex $xs $column]
    set y0 [lindex $ys $row]
    set x1 [expr {$column + 1 < [llength $xs] ? [lindex $xs [expr {$column + 1}]] : [[[ord::get_db_block] getDieArea] xMax]}]
    set y1 [expr {$row + 1 < [llength $ys] ? [lindex $ys [expr {$row + 1}]] : [[[ord::get_db_block] getDieArea] yMax]}]
    set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    set net [$iterm getNet]
    odb::dbGuide_create $net $metal1 $metal2 [odb::new_Rect $x0 $y0 $x1 $y1] 0
    odb::dbGuide_create $net $metal2 $metal3 [odb::new_Rect {*}$span] 0
    odb::dbGuide_create $net $metal3 $metal3 [odb::new_Rect {*}$span] 0
    puts [format "ECO guides added on %s for %s/%s, %.3f um from its nearest Metal1 guide" \
      [$net getName] [$db_inst getName] [[$iterm getMTerm] getName] [expr {[lindex $nearest 1] / 1000.0}]]
    incr added
  }
  return $added
}

# Master, lower-left corner and orientation of a cell
proc cell_state {inst} {
  set db_inst [db_instance $inst]
  set box [$db_inst getBBox]
  list [[$db_inst getMaster] getName] [$box xMin] [$box yMin] [$db_inst getOrient]
}

# Puts a cell into a state from cell_state, keeping the row index
proc set_cell_state {inst state} {
  global row_index
  lassign $state master x y orient
  set db_inst [db_instance $inst]
  set name [$db_inst getName]
  set old_y [[$db_inst getBBox] yMin]
  set cells [dict get $row_index $old_y]
  set index [lsearch -exact -index 2 $cells $name]
  if {$index < 0} {
    error "$name is missing from the row index"
  }
  dict set row_index $old_y [lreplace $cells $index $index]
  if {[[$db_inst getMaster] getName] ne $master} {
    replace_cell $inst $master
  }
  $db_inst setOrient $orient
  $db_inst setLocation $x $y
  set box [$db_inst getBBox]
  set entry [list [$box xMin] [$box xMax] $name]
  set cells {}
  if {[dict exists $row_index $y]} {
    set cells [dict get $row_index $y]
  }
  set at [expr {[lsearch -bisect -integer -index 0 $cells [$box xMin]] + 1}]
  dict set row_index $y [linsert $cells $at $entry]
}

# Gives a cell another master in place. The new master keeps the old
# one's left edge, centre or right edge where the space that the
# neighbours leave holds it, and otherwise takes the nearest free space,
# in its row or up to two rows above or below, within 8 um of it.
# Returns 0, with nothing changed, where no such place keeps the pins in
# their guides (pins_in_guides).
proc resize_cell {inst master} {
  global row_levels row_orient site
  set db_inst [db_instance $inst]
  note_routed_overlap $db_inst
  set width [[[ord::get_db] findMaster $master] getWidth]
  set before [cell_state $inst]
  lassign $before old_master x y orient
  set old_width [[$db_inst getMaster] getWidth]
  set name [$db_inst getName]
  set reach 8000
  set level [lsearch -exact -integer $row_levels $y]
  set places {}
  foreach step {0 -1 1 -2 2} {
    set other [expr {$level + $step}]
    if {$other < 0 || $other >= [llength $row_levels]} continue
    set row_y [lindex $row_levels $other]
    foreach gap [row_gaps $row_y [expr {$x - $reach}] [expr {$x + $width + $reach}] $name] {
      lassign $gap left right
      if {$right - $left < $width} continue
      # Left edges kept, centres kept (on the site grid) and right edges kept
      foreach wanted [list $x [expr {$x + (($old_width - $width) / 2 / $site) * $site}] \
                        [expr {$x + $old_width - $width}]] {
        set place_x [expr {min(max($wanted, $left), $right - $width)}]
        if {abs($place_x - $x) > $reach} continue
        lappend places [list [expr {abs($place_x - $wanted) + abs($row_y - $y)}] $place_x $row_y \
                          [dict get $row_orient $row_y]]
      }
    }
  }
  foreach place [lrange [lsort -integer -index 0 [lsort -unique $places]] 0 7] {
    lassign $place cost place_x row_y row_orientation
    set_cell_state $inst [list $master $place_x $row_y $row_orientation]
    if {[pins_in_guides $db_inst]} {
      return 1
    }
    set_cell_state $inst $before
  }
  return 0
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Driving cell instance of a pin's net, or "" for a port or a macro
proc driver_instance {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$driver instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
      return ""
    }
    return [get_full_name $inst]
  }
  return ""
}

proc timing_figures {corner} {
  list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene fast] [electrical_violations]
}

# The timer's reports print bus bits unescaped; its finders want them escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Endpoint pin and the cells on the data section of each setup path below
# the margin at the corner, with the stage delay each adds, from the
# timer's own report. The last line of a data section is the endpoint;
# its register is listed too, since its size sets the setup time and the
# load on the last stage.
proc setup_path_stages {corner margin count file} {
  report_checks -path_delay max -scenes $corner -group_path_count $count -endpoint_path_count 1 \
    -slack_max $margin -format full -digits 4 > $file
  set channel [open $file]
  set paths {}
  set stages {}
  set start ""
  set in_data 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line all start]} {
      set stages {}
      set in_data 0
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      if {$start ne "" && [llength $stages] > 1} {
        set end [lindex $stages end]
        set cells {}
        foreach stage $stages {
          set inst [get_cells -quiet [escaped [lindex $stage 0]]]
          if {$inst ne ""} {
            lappend cells [list $inst [lindex $stage 1] [lindex $stage 2]]
          }
        }
        set pin [get_pins -quiet [escaped "[lindex $end 0]/[lindex $end 3]"]]
        if {$pin ne ""} {
          lappend paths [list $pin $cells]
        }
      }
      set stages {}
      set in_data 0
      set start ""
      continue
    }
    if {$start eq ""} continue
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line all delay time inst pin cell]} continue
    if {!$in_data} {
      if {$inst eq $start && $pin ne "CLK"} {
        set in_data 1
      } else {
        continue
      }
    }
    lappend stages [list $inst $cell $delay $pin]
  }
  close $channel
  return $paths
}

# Worst setup slack or total negative slack lower, hold at the fast corner
# newly or further below zero, or more slew and capacitance violations
proc figures_worse {after before} {
  expr {[lindex $after 0] < [lindex $before 0] || [lindex $after 1] < [lindex $before 1] ||
        ([lindex $after 2] < 0 && [lindex $after 2] < [lindex $before 2]) ||
        [lindex $after 3] > [lindex $before 3]}
}

proc endpoint_slack {pin corner} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay max -scenes $corner -group_path_count 1] {
    set worst [sta::time_sta_ui [$path_end slack]]
  }
  return $worst
}

# Rounds of setup sizing. For each endpoint below the margin, worst first,
# each cell of its path is tried one and two sizes up and down, and the
# move that gains the endpoint most is kept if it gains at least 2 ps; up
# to three moves an endpoint a round. A move is undone on its own where it
# makes the worst setup slack or the total negative slack worse, breaks
# hold at the fast corner or adds a slew or capacitance violation, and its
# cell is not tried again that round. In run R the rounds were judged only
# as a whole, and each of the last four was undone because of one move:
# five moves that gained their own endpoints took the worst slack from
# -0.006 ns to -0.046 ns.
proc size_setup {corner margin rounds file} {
  set resized {}
  set before [timing_figures $corner]
  puts [format "ECO sizing start: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" {*}$before]
  for {set round 1} {$round <= $rounds} {incr round} {
    set moves {}
    set refused {}
    set current $before
    foreach path [setup_path_stages $corner $margin 400 $file] {
      lassign $path pin stages
      for {set step 0} {$step < 3} {incr step} {
        set base [endpoint_slack $pin $corner]
        if {$base eq "" || $base >= $margin} break
        set best ""
        set best_slack [expr {$base + 0.002}]
        foreach stage $stages {
          lassign $stage inst cell delay
          if {[dict exists $moves [get_full_name $inst]] || [dict exists $refused [get_full_name $inst]]} continue
          set state [cell_state $inst]
          foreach size [neighbour_masters $cell] {
            if {![resize_cell $inst $size]} continue
            set slack [endpoint_slack $pin $corner]
            set_cell_state $inst $state
            if {$slack ne "" && $slack > $best_slack} {
              set best [list $inst $state $size]
              set best_slack $slack
            }
          }
        }
        if {$best eq ""} break
        lassign $best inst state size
        resize_cell $inst $size
        set after [timing_figures $corner]
        if {[figures_worse $after $current]} {
          set_cell_state $inst $state
          dict set refused [get_full_name $inst] 1
          continue
        }
        set current $after
        dict set moves [get_full_name $inst] [list $inst $state $size]
      }
    }
    puts "ECO sizing round $round: [dict size $refused] moves undone singly"
    if {![dict size $moves]} {
      puts "ECO sizing round $round: no move gains"
      break
    }
    set after [timing_figures $corner]
    puts [format "ECO sizing round %d: %d cells resized, WNS %.3f TNS %.3f hold WNS %.3f electrical %d" \
      $round [dict size $moves] {*}$after]
    if {[figures_worse $after $before]} {
      foreach name [lreverse [dict keys $moves]] {
        set move [dict get $moves $name]
        set_cell_state [lindex $move 0] [lindex $move 1]
      }
      puts "ECO sizing round $round undone"
      break
    }
    dict for {name move} $moves {
      dict set resized $name 1
    }
    set before $after
    if {[lindex $after 0] >= $margin} break
  }
  return [dict keys $resized]
}

# Drivers of nets over a slew or capacitance limit go one size up a round,
# for as long as the count of violating pins falls
proc upsize_electrical {rounds file} {
  set resized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set drivers {}
    set count 0
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all pin_name]} continue
      incr count
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set inst [driver_instance $pin]
      if {$inst eq ""} continue
      set cell [get_name [get_lib_cells -of_objects [get_cells $inst]]]
      set larger [larger_masters $cell]
      if {[llength $larger] && ![dict exists $drivers $inst]} {
        dict set drivers $inst [list $cell $larger]
      }
    }
    close $channel
    puts "ECO electrical round $round: $count pins over, [dict size $drivers] drivers to size up"
    if {![dict size $drivers]} break
    set sized 0
    dict for {inst pair} $drivers {
      foreach master [lindex $pair 1] {
        if {[resize_cell [get_cells $inst] $master]} {
          dict set resized $inst 1
          incr sized
          break
        }
      }
    }
    puts "ECO electrical round $round: $sized drivers sized up in place"
    if {!$sized} break
  }
  return [dict keys $resized]
}

# Clock pin of a register instance, or ""
proc clock_pin {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

# Clock buffer that drives a clock buffer, or ""
proc clock_parent {leaf} {
  if {$leaf eq ""} {
    return ""
  }
  set input [get_pins -quiet $leaf/A]
  if {$input eq ""} {
    return ""
  }
  set parent [driver_instance $input]
  if {$parent eq "" || ![string match sg13g2_buf_* [get_name [get_lib_cells -of_objects [get_cells $parent]]]]} {
    return ""
  }
  return $parent
}

# Spread of the late pclk arrival over the register clock pins, SRAMs
# aside. The late arrival carries the 5% derate on the whole clock path,
# so it reads 5% over the clock report's skew, which takes the midpoint of
# early and late; the limit below is scaled to match.
proc register_skew {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock pclk] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Tree buffer that drives the clone above a clone's leaf buffer, or ""
proc clone_parent {leaf} {
  if {$leaf eq ""} {
    return ""
  }
  set input [get_pins -quiet $leaf/A]
  if {$input eq ""} {
    return ""
  }
  set clone [driver_instance $input]
  if {$clone eq "" || [get_name [get_lib_cells -of_objects [get_cells $clone]]] ne "sg13g2_slgcp_1"} {
    return ""
  }
  return [clock_parent_of_pin [get_pins $clone/CLK]]
}

proc clock_parent_of_pin {pin} {
  set parent [driver_instance $pin]
  if {$parent eq "" || ![string match sg13g2_buf_* [get_name [get_lib_cells -of_objects [get_cells $parent]]]]} {
    return ""
  }
  return $parent
}

# Hold at the fast corner: the cells of each path below the margin, its
# launch register included, are tried one size down, and a move stays if
# it raises that endpoint's hold slack and leaves setup, the other hold
# paths and the electrical count no worse. Used with the cloned gates,
# whose first ECO stage left one SRAM input 6 ps short after its reroute.
proc size_hold {margin} {
  set resized {}
  set before [timing_figures slow]
  puts [format "ECO hold start: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" {*}$before]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end [$path_end pin]
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set cells [list [$start instance]]
    foreach pin [lrange $pins [expr {[lsearch $pins $start] + 1}] end] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne [$end instance] && $inst ni $cells} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      set base [hold_slack $end]
      if {$base >= $margin} break
      set cell [get_name [get_lib_cells -of_objects $inst]]
      set masters [footprint_masters $cell]
      set index [expr {[lsearch -exact $masters $cell] - 1}]
      if {$index < 0} continue
      set state [cell_state $inst]
      if {![resize_cell $inst [lindex $masters $index]]} continue
      set after [timing_figures slow]
      set slack [hold_slack $end]
      if {$slack > $base + 0.001 && [lindex $after 0] >= [lindex $before 0] && [lindex $after 1] >= [lindex $before 1] &&
          [lindex $after 2] >= min([lindex $before 2], $slack) && [lindex $after 3] <= [lindex $before 3]} {
        puts [format "ECO hold %s %s -> %s: endpoint hold %.3f ns, WNS %.3f TNS %.3f hold WNS %.3f" \
          [get_full_name $inst] $cell [lindex $masters $index] $slack {*}[lrange $after 0 2]]
        dict set resized [get_full_name $inst] 1
        set before $after
      } else {
        set_cell_state $inst $state
      }
    }
  }
  return [dict keys $resized]
}

proc hold_slack {pin} {
  set worst 1e30
  foreach path_end [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1] {
    set worst [sta::time_sta_ui [$path_end slack]]
  }
  return $worst
}

# Worst slew at the clock pins that a leaf drives, over the loaded corners
proc leaf_slew {leaf} {
  set worst 0.0
  foreach output [get_pins -quiet -of_objects [get_cells $leaf] -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Clock leaves by the endpoints below the margin. For each such path the
# buffer that drives the capture register's clock pin is tried one and two
# sizes down (a later capture edge), and the one that drives the launch
# register's clock pin one and two sizes up (an earlier launch edge), as
# is the clock buffer above it. In run R the last failing path's launch
# register hung below an sg13g2_buf_8 between two levels of sg13g2_buf_16,
# and its clock came 0.26 ns after the capture register's. The best size
# of each buffer stays if it raises the total negative slack, leaves the
# worst setup slack no worse, keeps hold at the fast corner at 10 ps or
# more (or no worse than before) and adds no slew or capacitance violation.
# With the cloned gates it must also keep the register skew within the
# clock plan's 300 ps (or no worse than before) and the slew at the clock
# pins it drives within 150 ps. The Liberty slew limit is 2.5 ns, and a
# clone's sg13g2_buf_4 taken down to sg13g2_buf_1 gives eight registers
# about 240 ps.
proc size_clock_leaves {corner margin file} {
  global guide_patching clock_tree
  set guide_patching 1
  set skew_limit [expr {0.300 * 1.05}]
  set slew_limit 0.150
  set moved {}
  set before [timing_figures $corner]
  set skew_before [register_skew]
  puts [format "ECO clock leaves start: WNS %.3f TNS %.3f hold WNS %.3f electrical %d, late register skew %.3f ns" \
    {*}$before $skew_before]
  set tried {}
  foreach path [setup_path_stages $corner $margin 100 $file] {
    lassign $path pin stages
    set candidates {}
    set capture [clock_pin [$pin instance]]
    if {$capture ne ""} {
      lappend candidates [list [driver_instance $capture] -1]
    }
    set launch [lindex $stages 0 0]
    if {$launch ne ""} {
      set launch_clock [clock_pin $launch]
      if {$launch_clock ne ""} {
        set launch_leaf [driver_instance $launch_clock]
        lappend candidates [list $launch_leaf 1]
        set parent [clock_parent $launch_leaf]
        if {$parent ne ""} {
          lappend candidates [list $parent 1]
        }
      }
    }
    # With cloned gates a leaf buffer hangs below its clone, so the tree
    # buffer that drives the clone's clock pin is tried too
    if {$clock_tree eq "clones"} {
      foreach candidate $candidates {
        lassign $candidate leaf step
        set parent [clone_parent $leaf]
        if {$parent ne ""} {
          lappend candidates [list $parent $step]
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate leaf step
      if {$leaf eq "" || [dict exists $tried $leaf]} continue
      dict set tried $leaf 1
      set inst [get_cells $leaf]
      set cell [get_name [get_lib_cells -of_objects $inst]]
      set masters [footprint_masters $cell]
      set hold_floor [expr {min([lindex $before 2], 0.010)}]
      set best ""
      set best_figures $before
      set state [cell_state $inst]
      foreach offset [list $step [expr {2 * $step}]] {
        set index [expr {[lsearch -exact $masters $cell] + $offset}]
        if {$index < 0 || $index >= [llength $masters]} continue
        set size [lindex $masters $index]
        if {![resize_cell $inst $size]} continue
        set after [timing_figures $corner]
        set skew [register_skew]
        set slew [leaf_slew $leaf]
        set_cell_state $inst $state
        if {[lindex $after 1] > [lindex $best_figures 1] + 0.001 && [lindex $after 0] >= [lindex $before 0] &&
            [lindex $after 2] >= $hold_floor && [lindex $after 3] <= [lindex $before 3]} {
          if {$clock_tree eq "clones" && ($skew > max($skew_limit, $skew_before) || $slew > $slew_limit)} {
            puts [format "ECO clock leaf %s -> %s undone: late register skew %.3f ns, clock-pin slew %.3f ns" \
              $leaf $size $skew $slew]
            continue
          }
          set best $size
          set best_figures $after
          set best_skew $skew
        }
      }
      if {$best ne ""} {
        resize_cell $inst $best
        puts [format "ECO clock leaf %s %s -> %s: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" \
          $leaf $cell $best {*}$best_figures]
        dict set moved $leaf 1
        set before $best_figures
        set skew_before $best_skew
      }
    }
  }
  set guide_patching 0
  return [dict keys $moved]
}
