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
# timer's own report. The last line of a data section is the endpoint.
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
        foreach stage [lrange $stages 0 end-1] {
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
# to three moves an endpoint a round. A round that makes the worst setup
# slack or the total negative slack worse, breaks hold at the fast corner
# or adds a slew or capacitance violation is undone, and sizing stops there.
proc size_setup {corner margin rounds file} {
  set resized {}
  set before [timing_figures $corner]
  puts [format "ECO sizing start: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" {*}$before]
  for {set round 1} {$round <= $rounds} {incr round} {
    set moves {}
    foreach path [setup_path_stages $corner $margin 400 $file] {
      lassign $path pin stages
      for {set step 0} {$step < 3} {incr step} {
        set base [endpoint_slack $pin $corner]
        if {$base eq "" || $base >= $margin} break
        set best ""
        set best_slack [expr {$base + 0.002}]
        foreach stage $stages {
          lassign $stage inst cell delay
          if {[dict exists $moves [get_full_name $inst]]} continue
          foreach size [neighbour_masters $cell] {
            replace_cell $inst $size
            set slack [endpoint_slack $pin $corner]
            replace_cell $inst $cell
            if {$slack ne "" && $slack > $best_slack} {
              set best [list $inst $cell $size]
              set best_slack $slack
            }
          }
        }
        if {$best eq ""} break
        lassign $best inst cell size
        replace_cell $inst $size
        dict set moves [get_full_name $inst] [list $inst $cell $size]
      }
    }
    if {![dict size $moves]} {
      puts "ECO sizing round $round: no move gains"
      break
    }
    set after [timing_figures $corner]
    puts [format "ECO sizing round %d: %d cells resized, WNS %.3f TNS %.3f hold WNS %.3f electrical %d" \
      $round [dict size $moves] {*}$after]
    if {[lindex $after 0] < [lindex $before 0] || [lindex $after 1] < [lindex $before 1] ||
        ([lindex $after 2] < 0 && [lindex $after 2] < [lindex $before 2]) ||
        [lindex $after 3] > [lindex $before 3]} {
      dict for {name move} $moves {
        replace_cell [lindex $move 0] [lindex $move 1]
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
      if {[llength $larger]} {
        dict set drivers $inst [list $cell [lindex $larger 0]]
      }
    }
    close $channel
    puts "ECO electrical round $round: $count pins over, [dict size $drivers] drivers to size up"
    if {![dict size $drivers]} break
    dict for {inst pair} $drivers {
      replace_cell $inst [lindex $pair 1]
    }
    set resized [dict merge $drivers $resized]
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

# Clock leaves by the endpoints below the margin. For each such path the
# buffer that drives the capture register's clock pin is tried one size
# down (a later capture edge) and the one that drives the launch
# register's clock pin one size up (an earlier launch edge). A move stays
# if it raises the total negative slack, leaves the worst setup slack no
# worse, keeps hold at the fast corner at 10 ps or more (or no worse than
# before) and adds no slew or capacitance violation.
proc size_clock_leaves {corner margin file} {
  set moved {}
  set before [timing_figures $corner]
  puts [format "ECO clock leaves start: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" {*}$before]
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
        lappend candidates [list [driver_instance $launch_clock] 1]
      }
    }
    foreach candidate $candidates {
      lassign $candidate leaf step
      if {$leaf eq "" || [dict exists $tried $leaf]} continue
      dict set tried $leaf 1
      set inst [get_cells $leaf]
      set cell [get_name [get_lib_cells -of_objects $inst]]
      set masters [footprint_masters $cell]
      set index [expr {[lsearch -exact $masters $cell] + $step}]
      if {$index < 0 || $index >= [llength $masters]} continue
      set size [lindex $masters $index]
      replace_cell $inst $size
      set after [timing_figures $corner]
      set hold_floor [expr {min([lindex $before 2], 0.010)}]
      if {[lindex $after 1] > [lindex $before 1] + 0.001 && [lindex $after 0] >= [lindex $before 0] &&
          [lindex $after 2] >= $hold_floor && [lindex $after 3] <= [lindex $before 3]} {
        puts [format "ECO clock leaf %s %s -> %s: WNS %.3f TNS %.3f hold WNS %.3f electrical %d" \
          $leaf $cell $size {*}$after]
        dict set moved $leaf 1
        set before $after
      } else {
        replace_cell $inst $cell
      }
    }
  }
  return [dict keys $moved]
}
