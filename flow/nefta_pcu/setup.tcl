# ================================================================
#  setup.tcl  Block settings of nefta_pcu
# ================================================================

set design     nefta_pcu
set build_dir  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
# Results repeat exactly only at one thread count; releases use 8
set threads    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Placement and repair have no random step; the router takes this seed
set seed       42

# Clock tree: each gate's own subtree (release 1.1), or the gates cloned
# by location (runs/clock_tree.rst, section 6), built only when asked
set clock_tree [expr {[info exists ::env(NEFTA_TREE)] ? $::env(NEFTA_TREE) : "gates"}]
if {$clock_tree ni {gates clones}} {
  error "NEFTA_TREE must be gates or clones, not $clock_tree"
}

# ----------------------------------------------------------------
#  Kit views
# ----------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set rc_script    $platform_dir/setRC.tcl

set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Corner, cell Liberty, suffix of the SRAM Liberty
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------
#  Sources and constraints
# ----------------------------------------------------------------

set rtl_files  [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob -nocomplain rtl/*.sv]]}]
set top_params {DEGAMMA_POINTS 17}
set sdc_func   constraints/nefta_pcu_func.sdc
set sdc_shift  constraints/nefta_pcu_shift.sdc

# ----------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------

set abc_script    $::env(FLOW_HOME)/scripts/abc_area.script
set abc_period_ps 7270
set abc_driver    sg13g2_buf_4
set abc_load_ff   6
set adder_map     $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}
set pass_buffer   {sg13g2_buf_1 A X}

# ----------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------

set site           CoreSite
set utilization    0.53
set aspect_ratio   1.5

# Frozen at RTL freeze from the routed cell area at 53%, on the site and
# row grid
set core_width     1934.88
set core_height    1292.76
set die_width      1954.88
set die_height     1312.76
set core_margin    10.0
set channel_width  100.0
set west_strip_min 300.0
set sram_gap       10.0
set sram_halo      5.0

# Area grown after synthesis, besides the scan flops; only reported
set tree_repair_growth 0.18

# The zone unit's registers start in a band this tall across the middle
set zone_band      160.0

# Signals route on Metal1 to Metal5
set signal_min Metal1
set signal_max Metal5

# ----------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------

set scan_chains     8
set scan_hclk_chain 7
set scan_cells {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------
#  Placement and repair
# ----------------------------------------------------------------

set place_density    0.62

# Electrical repair keeps 20% under the slew and capacitance limits, since
# routed wires outgrow their placement estimates and the SRAM pins' slew
# limits at the typical corner lie 20% under those at the slow corner.
# Wires over 1500 um get repeaters. Shorter limits slow the wires down: the
# buffers' break-even length is 1471 um (RSZ-0065), and a 500 um limit put
# 760 buffers on 540 nets and stopped the routed repair with GRT-0232.
set design_repair {-match_cell_footprint -slew_margin 20 -cap_margin 20 -max_wire_length 1500}
set setup_margin     0.05
set max_buffer_share 20

# The long interpolation and reciprocal stages drift toward the ports at
# the stock weights, so the worst fifth of the nets weigh up to four times
set timing_net_share  20
set timing_net_weight 4
