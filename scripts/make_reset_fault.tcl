# ================================================================
#  make_reset_fault.tcl  Placed database with a foreign reset
# ================================================================

source flow/nefta_pcu/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $build_dir/4_2_scan_stitch.odb

# The pixel-side write register's select flops take hresetn, as an
# asynchronous flush by the fabric reset would
set block   [ord::get_db_block]
set fabric  [$block findNet hresetn]
set changed 0
foreach inst [$block getInsts] {
  if {![string match "u_drain.select_q*" [$inst getName]]} continue
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} continue
  $pin disconnect
  $pin connect $fabric
  incr changed
}
if {$changed == 0} {
  puts "no u_drain.select_q flop found"
  exit 1
}
puts "moved $changed reset pins to hresetn"

file mkdir $build_dir/fault
write_db $build_dir/fault/bad_reset.odb
