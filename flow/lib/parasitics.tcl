# ================================================================
#  parasitics.tcl  Extracted parasitics at the sign-off corners
# ================================================================

# The sign-off times the slow corner with maximum RC and the fast corner
# with minimum RC. The kit gives one nominal set of extraction rules, and
# the sign-off's parasitics at those corners are the nominal extraction
# with its capacitance scaled (C_UNIT 1.12 PF and 0.88 PF in its SPEF).
# Cut resistances are the kit's technology LEF values. The platform's RC
# script, sourced when a stage loads, writes its estimate values of 2 ohm
# a cut over them into the database. Run O's final report, extracted with
# those values at nominal capacitance, read -0.058 ns where the sign-off
# read -0.316 ns; extracted as below, the same path reads -0.316 ns.
set corner_cap_scale {slow 1.12 fast 0.88}

# Cut layers get the resistance that the technology LEF gives them
proc cut_resistances_from_lef {lef} {
  set tech [ord::get_db_tech]
  set channel [open $lef]
  set layer ""
  set type ""
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line all name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line all kind]} {
      set type $kind
    } elseif {$type eq "CUT" && $layer ne "" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line all ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)} $line all name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel
  if {$count == 0} {
    error "no cut resistance found in $lef"
  }
}

# The resizer's estimates for the nets it changes take the corner's
# capacitance scale as well. The platform's RC script is read line by line
# and each of its layer and wire settings is given again for each corner.
proc corner_wire_rc {} {
  global rc_script corner_cap_scale
  set channel [open $rc_script]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
           $line all command ohms farads]} {
      dict for {corner scale} $corner_cap_scale {
        {*}$command -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
      }
      incr count
    }
  }
  if {$count == 0} {
    error "no layer or wire RC found in $rc_script"
  }
}

# Extracts the routed block in a session of its own (flow/lib/extract.tcl),
# writes the nominal SPEF as NAME.spef and one copy a corner with its
# capacitance scale, and reads each copy at its corner
proc read_corner_parasitics {name} {
  global build_dir corner_cap_scale threads
  file mkdir $build_dir/logs
  write_db $build_dir/$name.extract.odb
  exec env EXTRACT_DB=$build_dir/$name.extract.odb EXTRACT_SPEF=$build_dir/$name.spef FLOW_THREADS=$threads \
    openroad -no_init -no_splash -threads $threads -exit flow/lib/extract.tcl \
    > $build_dir/logs/$name.extract.log 2>@1
  file delete $build_dir/$name.extract.odb
  read_spef_corners $name
}

# Reads NAME.spef as one copy a corner with that corner's capacitance scale
proc read_spef_corners {name} {
  global build_dir corner_cap_scale
  set channel [open $build_dir/$name.spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*C_UNIT 1 PF$} $header]} {
    error "$build_dir/$name.spef has no '*C_UNIT 1 PF' line"
  }
  dict for {corner scale} $corner_cap_scale {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $build_dir/$name.spef > $build_dir/$name.$corner.spef
    read_spef -corner $corner $build_dir/$name.$corner.spef
  }
}
