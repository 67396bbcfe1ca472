# ================================================================
#  check_ci.tcl  Constraints, macros and supplies of a placed block
# ================================================================

source flow/lib/common.tcl

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set faults   {}

read_views
read_db $database
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------
#  Constraints that match nothing
# ----------------------------------------------------------------

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::matched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::matched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

read_sdc [set sdc_$mode]
foreach entry $unmatched {
  lappend faults "$mode SDC matches nothing: $entry"
}

# ----------------------------------------------------------------
#  Unconstrained endpoints
# ----------------------------------------------------------------

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked input bounds; those are constrained, the rest are not
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup_report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set bounded 0
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  foreach path_end [find_timing_paths -to $endpoint -path_delay max] {
    if {[$path_end is_path_delay]} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend faults "$mode mode has [llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# ----------------------------------------------------------------
#  Macro placement
# ----------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != 7} {
  lappend faults "[llength $macros] macros instead of 7"
}

# ----------------------------------------------------------------
#  Supply pins
# ----------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "$open_supplies supply pins in all are off their nets"
}
# Cells are not legal yet, so the grid is checked as a floorplan, and each
# SRAM supply pin must meet a Metal4 to Metal5 via of its own net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}
set via_boxes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend via_boxes [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net_name [[$iterm getNet] getName]
    set vias [expr {[dict exists $via_boxes $net_name] ? [dict get $via_boxes $net_name] : {}}]
    set reached 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "Metal4"} continue
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          incr reached
          break
        }
      }
    }
    if {!$reached} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] meets no grid via"
    }
  }
}

# ----------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "check_ci: $mode mode of $database FAILED with [llength $faults] faults"
  exit 1
}
puts "check_ci: $mode mode of $database passed"
