# ================================================================
#  nefta_pcu.toml  Sign-off configuration of nefta_pcu
# ================================================================

include = "signoff/nefta_pcu.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------
#  Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nefta_pcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nefta_pcu_shift.sdc"]

# ----------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement between scan_in and the test_mode gate of scan_out"
