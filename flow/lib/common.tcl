# ================================================================
#  common.tcl  Views, databases and reports shared by the stages
# ================================================================

source flow/nefta_pcu/setup.tcl
set_thread_count $threads
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------
#  Views
# ----------------------------------------------------------------

proc read_views {} {
  global tech_lef cell_lef sram_dir sram_masters platform_dir corners

  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }

  define_corners {*}[dict keys $corners]
  dict for {corner views} $corners {
    lassign $views cell_lib sram_suffix
    read_liberty -corner $corner $platform_dir/lib/$cell_lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
    }
  }
}

# ----------------------------------------------------------------
#  Databases
# ----------------------------------------------------------------

# The flow times the functional mode with scan_en left free, so that its
# net is buffered and the shift paths are timed and later hold-repaired
proc load_stage {name} {
  global build_dir rc_script sdc_func
  read_views
  read_db $build_dir/$name.odb
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  source $rc_script
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "wrote $build_dir/$name.odb"
}

# ----------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------

# Worst setup paths at one corner with their logic depth, one line each
proc report_worst_paths {file corner count} {
  set channel [open $file w]
  puts $channel [format "%8s %5s  %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set path  [$path_end path]
    set start [[$path start_path] pin]
    set end   [$path_end pin]
    set pins  [lreverse [$path pins]]
    set cells {}
    foreach pin [lrange $pins [expr {[lsearch $pins $start] + 1}] end] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne [$start instance] && $inst ne [$end instance]} {
        lappend cells [get_full_name $inst]
      }
    }
    puts $channel [format "%8.3f %5d  %-60s %s" [sta::time_sta_ui [$path_end slack]] \
      [llength [lsort -unique $cells]] [get_full_name $start] [get_full_name $end]]
  }
  close $channel
}

proc report_stage {name} {
  global report_dir corners
  set lines {}
  foreach corner [dict keys $corners] {
    lappend lines [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
  }
  set channel [open $report_dir/$name.timing.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  report_design_area
}
