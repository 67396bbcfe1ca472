# ================================================================
#  synth.tcl  Yosys synthesis of the block
# ================================================================

yosys -import
source flow/nefta_pcu/setup.tcl
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------
#  Read
# ----------------------------------------------------------------

lassign [dict get $corners slow] cell_lib sram_suffix
set slow_lib $platform_dir/lib/$cell_lib
set sram_libs {}
foreach master $sram_masters {
  lappend sram_libs $sram_dir/lib/${master}_$sram_suffix.lib
}

read_liberty -lib $slow_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design]
dict for {name value} $top_params {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Registers behind a keep wire are clones that must survive opt_merge
select -set kept_wires a:keep w:* %i
select -set kept_regs @kept_wires %ci1 t:\$*dff* %i
setattr -set keep 1 @kept_regs
log "kept registers: [llength [tee -q -s result.string select -list @kept_regs]]"

# ----------------------------------------------------------------
#  Generic synthesis
# ----------------------------------------------------------------

synth -top $design -flatten -booth -extra-map $adder_map
opt -purge

# Name every flop after the register bit it holds
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# The frame bus's stage-2 flops drive the output ports directly and so take
# the port names, which a SPEF reader then mistakes for port nodes. They get
# their register names back here, so every later stage sees one name.
set stage2_count 0
yosys cd $design
foreach cell [tee -q -s result.string select -list t:\$_*DFF* n:fb_out* %i] {
  if {![regexp {^[^/]+/(\\)?fb_out\[(\d+)\]$} $cell all escape bit]} {
    error "frame bus flop $cell has an unexpected name"
  }
  yosys rename "\\fb_out\[$bit\]" "\\u_frame_bus.stage2_q\[$bit\]"
  incr stage2_count
}
yosys cd ..
if {$stage2_count != 144} {
  error "renamed $stage2_count frame bus stage-2 flops, expected 144"
}

# ----------------------------------------------------------------
#  Mapping
# ----------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constr $build_dir/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script $abc_script -liberty $slow_lib {*}$dont_use_args -constr $constr -D $abc_period_ps
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# ----------------------------------------------------------------
#  Reports and netlist
# ----------------------------------------------------------------

tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

set all_cells    [lindex [tee -q -s result.string select -count t:*] 0]
set buffers      [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set logic_cells  [lindex [tee -q -s result.string select -count t:* t:sg13g2_buf_* t:sg13g2_tie* %u %d] 0]
set flops        [lindex [tee -q -s result.string select -count t:sg13g2_*df*] 0]
set macros       [lindex [tee -q -s result.string select -count t:RM_IHPSG13_*] 0]

set channel [open $report_dir/1_synth_cells.txt w]
puts $channel [format "%-32s %8d" "cells" $all_cells]
puts $channel [format "%-32s %8d" "buffers" $buffers]
puts $channel [format "%-32s %8d" "logic cells (no buffers, ties)" $logic_cells]
puts $channel [format "%-32s %8d" "flops" $flops]
puts $channel [format "%-32s %8d" "macros" $macros]
close $channel
log "logic cells without buffers and ties: $logic_cells"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
