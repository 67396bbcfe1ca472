# ================================================================
#  eco_place.tcl  Placement bookkeeping and routing of the routed ECO
# ================================================================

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

# Detailed route of the stage; its violations go to the stage's report
proc route_details {stage} {
  global seed route_end_round report_dir
  detailed_route -or_seed $seed -droute_end_iter $route_end_round -verbose 1 \
    -output_drc $report_dir/$stage.drc.rpt
}

# The router writes its report only where violations remain; a stage that
# routes in rounds stops on the first round that leaves one
proc require_clean_route {stage} {
  global report_dir
  set report $report_dir/$stage.drc.rpt
  if {![file exists $report]} {
    error "$report is missing"
  }
  if {[file size $report] > 0} {
    error "the detailed route left violations, listed in $report"
  }
}

# Signal nets on the given cells lose their detailed wires; returns their
# number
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
