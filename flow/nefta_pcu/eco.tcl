# ================================================================
#  eco.tcl  Timing repair of nefta_pcu on a placed database
# ================================================================

# ----------------------------------------------------------------
#  Setup at the slow and fast corners
# ----------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
  -repair_tns 100 -match_cell_footprint

# ----------------------------------------------------------------
#  Rebuffer chains
# ----------------------------------------------------------------

# repair_timing can string long runs of rebuffer cells on a side path and
# then stall on it. Such runs are taken out and the paths repaired again.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set input_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer cells driven by another rebuffer cell: [llength $chained]"
if {[llength $chained] > 50} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_share \
    -repair_tns 100 -match_cell_footprint
}
