# ================================================================
#  nefta_pcu_drc_extra.toml  The kit's DRC with its extra rules
# ================================================================

# The main configuration leaves the extra rules out, as at a release over
# 10,000 cells. This one runs them once on the release GDS:
#   signoff run signoff/nefta_pcu_drc_extra.toml --only drc
include = ["signoff/nefta_pcu.limits.toml"]
name    = "nefta_pcu"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/9_final.odb"
gds   = "build/flow/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc  = ["constraints/nefta_pcu_func.sdc"]
