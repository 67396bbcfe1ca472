# ================================================================
#  views.tcl  Abstract, netlists, parasitics and timing models
# ================================================================

source flow/lib/common.tcl

set view_kind $::env(VIEW_KIND)
set view_out  $::env(VIEW_OUT)
file mkdir [file dirname $view_out]

# Exactly one match is replaced, so a change in the writer's format
# stops the run instead of passing unedited
proc edit_view {file pattern replacement} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set count [regsub -all $pattern $text $replacement text]
  if {$count != 1} {
    error "$file: expected one match of {$pattern}, found $count"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------
#  Abstract LEF
# ----------------------------------------------------------------

if {$view_kind eq "lef"} {
  read_views
  read_db $::env(VIEW_DB)
  write_abstract_lef -bloat_occupied_layers $view_out

  # The writer also closes TopMetal1 over the whole die, on top of the VDD
  # and VSS pins there. Signals end at Metal5, so those pins are the only
  # TopMetal1 shapes and the obstruction is removed.
  edit_view $view_out {\n    LAYER TopMetal1 ;\n     RECT [^;\n]*;} ""
  puts "wrote $view_out"
  exit
}

# ----------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------

# Fill cells hold no device, so chip-level LVS finds nothing of theirs to
# match and both netlists leave them out (the kit has no tap cell). The
# antenna diodes stay, because they are devices in the layout and the SPEF
# names their pins.
if {$view_kind eq "netlist"} {
  source flow/nefta_pcu/route.tcl
  read_views
  read_db $::env(VIEW_DB)
  set power_out [file rootname $view_out]_power.v
  write_verilog -remove_cells $filler_cells $view_out
  write_verilog -include_pwr_gnd -remove_cells $filler_cells $power_out
  puts "wrote $view_out and $power_out"
  exit
}

if {$view_kind ni {spef liberty}} {
  error "VIEW_KIND must be lef, netlist, spef or liberty, not $view_kind"
}

# ----------------------------------------------------------------
#  Corner
# ----------------------------------------------------------------

# One corner a session. With both loaded, the fast model gets the slow
# corner's clock-to-output and then hides hold misses at the top.
set view_corner $::env(VIEW_CORNER)
if {![dict exists $corners $view_corner]} {
  error "VIEW_CORNER must be one of [dict keys $corners], not $view_corner"
}
set corners [dict create $view_corner [dict get $corners $view_corner]]
read_views
read_db $::env(VIEW_DB)

# ----------------------------------------------------------------
#  Parasitics of one corner
# ----------------------------------------------------------------

# The kit's OpenRCX rules from its reference extractor are one nominal set
# (IHP_rcx_patterns.rules). Its min and max sets made with open-source
# tools give two and a half to three times its wire capacitance on this
# block and are not used. Each corner's SPEF is the nominal extraction
# with the technology LEF's cut resistances and that corner's capacitance
# scale, as at the sign-off (slow 1.12, fast 0.88, in its C_UNIT line).
if {$view_kind eq "spef"} {
  source flow/lib/parasitics.tcl
  if {![dict exists $corner_cap_scale $::env(VIEW_CORNER)]} {
    error "VIEW_CORNER must be one of [dict keys $corner_cap_scale]"
  }
  cut_resistances_from_lef $tech_lef
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $view_out.nominal
  set scale [dict get $corner_cap_scale $::env(VIEW_CORNER)]
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $view_out.nominal > $view_out
  file delete $view_out.nominal
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $view_out}]} {
    error "$view_out has no C_UNIT line of $scale PF"
  }
  puts "wrote $view_out"
  exit
}

# ----------------------------------------------------------------
#  Timing model of one corner
# ----------------------------------------------------------------

# Without a SPEF the wires are estimated from placement
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $rc_script
  estimate_parasitics -placement
}

# write_timing_model adds the delay of an input's driving cell to every
# arc from that input, the clock ports included, so the model would carry
# the top's own clock driver a second time. It is written from a copy of
# the functional SDC without set_driving_cell, made beside the model.
set model_sdc [file dirname $view_out]/model/[file rootname [file tail $view_out]].sdc
file mkdir [file dirname $model_sdc]
set source [open $sdc_func r]
set copy   [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      error "$sdc_func continues set_driving_cell on a second line"
    }
    continue
  }
  puts $copy $line
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_out

# The writer gives VDD and VSS as plain inputs, which the top would read
# as unconnected signal pins. They become pg_pins on a voltage map.
edit_view $view_out {(\n  nom_voltage\s*: ([0-9.]+);)} \
  "\\1\n  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);"
foreach {supply type} {VDD primary_power VSS primary_ground} {
  edit_view $view_out "\n    pin\\(\"$supply\"\\) \\{\[^\}\]*\\}" \
    "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
}
puts "wrote $view_out"
