# ================================================================
#  stage_table.tcl  Reciprocal, gain and knee stage slack table
# ================================================================

source flow/lib/common.tcl

set database $::env(STAGE_DB)
set output   $::env(STAGE_TABLE)
set corner   slow
set ceiling  2.5

read_views
read_db $database

# A routed database, read with its SPEF, and a globally routed one have
# their clock trees built
if {[info exists ::env(STAGE_SPEF)] || [info exists ::env(STAGE_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : $sdc_func}]
source $rc_script
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef -corner $corner $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------
#  Stage endpoints
# ----------------------------------------------------------------

# Registers that close each stage, by lane-relative instance pattern. R2
# and G1 also name the merged registers of the clone variant.
set stages {
  R1 {u_reciprocal.product_q* u_reciprocal.round_up_q* u_reciprocal.seed_q* u_reciprocal.shift_q*}
  R2 {u_reciprocal.gain_r_q* u_reciprocal.gain_g_q* u_reciprocal.gain_b_q* u_reciprocal.*gain_zone_q*
      u_reciprocal.gain_q*}
  G1 {compensated_?* u_gain_?.knee_q* u_gain_?.slope_q* knee_q* slope_q*}
  K1 {u_knee_?.sum_q* u_knee_?.carry_q* u_knee_?.above_q* u_knee_?.base_q*}
  K2 {u_regamma_?.fraction_k2_q* u_regamma_?.code_k2_q*}
}

# Data pins of the registers, or the SRAM address and control pins for K2
proc stage_pins {lane patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $lane.$pattern] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc worst_to {pins} {
  global corner
  set worst ""
  foreach path_end [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_from {cells} {
  global corner
  set worst ""
  foreach path_end [find_timing_paths -from $cells -path_delay max -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set rows {}
set faults {}
foreach lane {u_lane0 u_lane1} {
  foreach {stage patterns} $stages {
    set pins [stage_pins $lane $patterns]
    if {$stage eq "K2"} {
      foreach colour {r g b} {
        foreach macro [get_cells -quiet $lane.u_regamma_$colour.*u_macro] {
          foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input"] {
            if {[regexp {/A_(ADDR|MEN|REN|WEN)} [get_full_name $pin]]} {
              lappend pins $pin
            }
          }
        }
      }
    }
    if {![llength $pins]} {
      lappend faults "$lane $stage: no endpoint matches $patterns"
      continue
    }
    set slack [worst_to $pins]
    if {$slack eq ""} {
      lappend faults "$lane $stage: no timed path ends at its [llength $pins] pins"
      continue
    }
    set verdict ok
    if {$slack > $ceiling} {
      set verdict "over $ceiling ns"
      lappend faults "$lane $stage keeps $slack ns of slack"
    } elseif {$slack < 0} {
      set verdict negative
    }
    lappend rows [list $lane $stage [llength $pins] $slack $verdict]
  }
}

# ----------------------------------------------------------------
#  Cloned registers
# ----------------------------------------------------------------

set clones {
  {u_reciprocal.gain_r_q} {u_reciprocal.gain_g_q} {u_reciprocal.gain_b_q} {u_reciprocal.*gain_zone_q}
  {u_gain_r.knee_q} {u_gain_g.knee_q} {u_gain_b.knee_q}
  {u_gain_r.slope_q} {u_gain_g.slope_q} {u_gain_b.slope_q}
}

# Sinks of a net, counted through repair and tree buffers
proc logical_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        incr count [logical_fanout [$output getNet]]
        continue
      }
    }
    incr count
  }
  return $count
}

# Bits, largest fanout of a bit and worst slack from the register
proc register_row {cells} {
  set fanout 0
  foreach cell $cells {
    set q_pin [[sta::sta_to_db_inst $cell] findITerm Q]
    if {$q_pin eq "NULL" || [$q_pin getNet] eq "NULL"} continue
    set loads [logical_fanout [$q_pin getNet]]
    if {$loads > $fanout} {
      set fanout $loads
    }
  }
  return [list [llength $cells] $fanout [worst_from $cells]]
}

# Merged registers of the clone variant, each with the clones it stands for
set merges {
  u_reciprocal.gain_q {u_reciprocal.gain_r_q u_reciprocal.gain_g_q u_reciprocal.gain_b_q u_reciprocal.*gain_zone_q}
  knee_q              {u_gain_r.knee_q u_gain_g.knee_q u_gain_b.knee_q}
  slope_q             {u_gain_r.slope_q u_gain_g.slope_q u_gain_b.slope_q}
}

set clone_rows {}
set merged_clones [dict create]
foreach lane {u_lane0 u_lane1} {
  foreach clone $clones {
    set cells [get_cells -quiet $lane.$clone*]
    if {[llength $cells]} {
      lappend clone_rows [list $lane.$clone {*}[register_row $cells]]
      continue
    }
    if {$lane eq "u_lane1" && $clone eq "u_reciprocal.*gain_zone_q"} continue
    set register ""
    dict for {merged replaced} $merges {
      if {$clone in $replaced && [llength [get_cells -quiet $lane.$merged*]]} {
        set register $merged
      }
    }
    if {$register eq ""} {
      lappend faults "$lane.$clone: no cloned or merged register matches"
      continue
    }
    dict lappend merged_clones $lane.$register $lane.$clone
  }
}

set merged_rows {}
dict for {register replaced} $merged_clones {
  lappend merged_rows [list $register {*}[register_row [get_cells $register*]] $replaced]
}

# ----------------------------------------------------------------
#  Table
# ----------------------------------------------------------------

set channel [open $output w]
puts $channel "database $database, corner $corner, parasitics [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : {estimated from placement}}]"
if {[info exists ::env(STAGE_FLOW)]} {
  puts $channel "flow stage $::env(STAGE_FLOW)"
}
puts $channel ""
puts $channel [format "%-8s %-6s %6s %10s  %s" lane stage pins "slack ns" verdict]
foreach row $rows {
  lassign $row lane stage pins slack verdict
  puts $channel [format "%-8s %-6s %6d %10.3f  %s" $lane $stage $pins $slack $verdict]
}
if {[llength $clone_rows] || ![llength $merged_rows]} {
  puts $channel ""
  puts $channel [format "%-34s %5s %7s %10s" "cloned register" bits fanout "slack ns"]
  foreach row $clone_rows {
    lassign $row name bits fanout slack
    puts $channel [format "%-34s %5d %7d %10s" $name $bits $fanout [expr {$slack eq "" ? "untimed" : [format %.3f $slack]}]]
  }
}
if {[llength $merged_rows]} {
  puts $channel ""
  puts $channel [format "%-34s %5s %7s %10s  %s" "merged register" bits fanout "slack ns" "in place of"]
  foreach row $merged_rows {
    lassign $row name bits fanout slack replaced
    puts $channel [format "%-34s %5d %7d %10s  %s" $name $bits $fanout \
      [expr {$slack eq "" ? "untimed" : [format %.3f $slack]}] [join $replaced " "]]
  }
}
foreach fault $faults {
  puts $channel "FAIL $fault"
}
close $channel

puts [exec cat $output]
if {[llength $faults]} {
  puts "stage table: [llength $faults] faults"
  exit 1
}
puts "stage table: every stage within $ceiling ns of slack"
