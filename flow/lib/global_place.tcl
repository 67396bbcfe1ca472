# ================================================================
#  global_place.tcl  Global placement with lane guides
# ================================================================

source flow/lib/common.tcl

load_stage 3_scan_swap
set_routing_layers -signal $signal_min-$signal_max
set block [ord::get_db_block]

# ----------------------------------------------------------------
#  Initial placement
# ----------------------------------------------------------------

global_placement -skip_nesterov_place -density $place_density

# ----------------------------------------------------------------
#  Guides
# ----------------------------------------------------------------

# The placer has no soft regions, so members of a guide that the initial
# placement left outside it are moved to its nearest edge before the
# Nesterov phase, which may still draw them out.
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "SUGGESTED"} continue
  set box [lindex [$region getBoundaries] 0]
  set members_expression [[odb::dbStringProperty_find $region members] getValue]
  set moved 0
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp $members_expression [$inst getName]] || [$inst isFixed]} continue
    incr members
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "guide [$region getName]: $moved of $members cells moved inside"
}

# ----------------------------------------------------------------
#  Nesterov placement
# ----------------------------------------------------------------

global_placement -skip_initial_place -density $place_density -routability_driven -timing_driven \
  -timing_driven_nets_percentage $timing_net_share -timing_driven_net_weight_max $timing_net_weight

# ----------------------------------------------------------------
#  SRAM read registers
# ----------------------------------------------------------------

# Timing-driven placement draws read registers toward the interpolation
# logic they feed, up to 254 um from their SRAM outputs, which leaves the
# pins long wires (64 fF on A_DOUT, the pin's limit). Each register farther
# than 80 um from its pin is moved along the line to the pin until it lies
# 80 um away; held at the pin itself, the 32 registers of an SRAM spread
# over its 417 um width and the interpolation stage missed by 2.6 ns. Every
# read register is then put on the nearest free legal site and fixed, since
# legalizing the crowded rows there pushed some of them 70 um further out.
# This belongs to the flow with cloned gates (runs/clock_tree.rst, section
# 6); the flow of release 1.1 leaves the registers where placement put them.
if {$clock_tree eq "clones"} {
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo       [expr {round($sram_halo * $dbu)}]
  set read_reach [expr {80 * $dbu}]
  set row_reach  [expr {40 * $dbu}]

  # Occupied spans of each row: macros with their halo, fixed cells
  set rows [$block getRows]
  set row_spans {}
  foreach row $rows {
    set box [$row getBBox]
    set spans {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set cell [$inst getBBox]
      set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
      if {[$cell yMin] - $margin < [$box yMax] && [$cell yMax] + $margin > [$box yMin]} {
        lappend spans [list [expr {[$cell xMin] - $margin}] [expr {[$cell xMax] + $margin}]]
      }
    }
    dict set row_spans $row $spans
  }

  # Nearest free site to want_x in a row for a cell of this width, or ""
  proc free_x {row width want_x} {
    global row_spans
    set box    [$row getBBox]
    set site   [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans  [dict get $row_spans $row]
    set candidates [list $want_x]
    foreach span $spans {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best ""
    foreach candidate $candidates {
      foreach x [list [expr {$origin + int(floor(double($candidate - $origin) / $site)) * $site}] \
                      [expr {$origin + int(ceil(double($candidate - $origin) / $site)) * $site}]] {
        if {$x < $origin || $x + $width > [$box xMax]} continue
        set clear 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || abs($x - $want_x) < abs($best - $want_x))} {
          set best $x
        }
      }
    }
    return $best
  }

  set moved 0
  set fixed 0
  set farthest 0
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set inst   [$load getInst]
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $read_reach} {
          set scale [expr {double($read_reach) / $distance}]
          set x [expr {round($pin_x + ($x - $pin_x) * $scale)}]
          set y [expr {round($pin_y + ($y - $pin_y) * $scale)}]
          incr moved
        }

        # Nearest free legal site to the wanted centre
        set best ""
        foreach row $rows {
          set row_box [$row getBBox]
          set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
          if {abs($row_y - $y) > $row_reach} continue
          set site_x [free_x $row $width [expr {$x - $width / 2}]]
          if {$site_x eq ""} continue
          set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $site_x]
          }
        }
        if {$best eq ""} {
          error "no free site near [$sram getName]/[[$iterm getMTerm] getName] for [$inst getName]"
        }
        lassign $best cost row site_x
        $inst setOrient [$row getOrient]
        $inst setLocation $site_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict lappend row_spans $row [list $site_x [expr {$site_x + $width}]]
        set reach [expr {abs($site_x + $width / 2 - $pin_x) + abs([[$row getBBox] yMin] + $height / 2 - $pin_y)}]
        set farthest [expr {max($farthest, $reach)}]
        incr fixed
      }
    }
  }
  puts [format "SRAM output loads: %d fixed beside their pins, %d of them pulled in, farthest %.1f um" \
    $fixed $moved [expr {$farthest / double($dbu)}]]
}

# Timing-driven placement keeps the buffers of its repair; they need supplies
global_connect

estimate_parasitics -placement
report_stage 4_1_global_place
save_stage 4_1_global_place
