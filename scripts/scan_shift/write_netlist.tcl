# ================================================================
#  write_netlist.tcl  Verilog netlist of a scan-stitched database
# ================================================================

source flow/nefta_pcu/setup.tcl
set_thread_count 1

set database $::env(SCAN_DB)
set netlist  $::env(SCAN_NETLIST)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_db $database

# Fill, decap and antenna cells have no function and no model
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] ||
        [string match sg13g2_antenna* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $database"
