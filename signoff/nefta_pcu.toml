# ================================================================
#  nefta_pcu.toml  Sign-off configuration of nefta_pcu
# ================================================================

include = ["signoff/nefta_pcu.limits.toml", "signoff/nefta_pcu.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/9_final.odb"
gds   = "build/flow/9_final.gds"

# ----------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------
#  Decks
# ----------------------------------------------------------------

# The kit's extra DRC rules run on one core each and took over 80 minutes
# on this die in run K; they are left out as at a release
[decks]
extra_rules = false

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

# ----------------------------------------------------------------
#  Structure
# ----------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite attributes that a zero-wait word slave does not need; SEQ and NONSEQ are treated alike"

[[allow]]
what   = "constant_output"
names  = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[21]", "ahb_hrdata[23]",
          "ahb_hrdata[24]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-data bits that every register and the ID value hold at zero"

# ----------------------------------------------------------------
#  Crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["prst_n"]
to     = ["u_reset_sync.synced_n", "u_reset_sync.u_sync.stage"]
modes  = ["func"]
reason = "the pixel reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_queue.fabric_up_q", "u_reset_sync.synced_n"]
reason = "each domain's reset state, seen by the other domain's two-stage flush synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_queue.g_pointer[*].u_release_sync.d", "u_queue.g_pointer[*].u_write_sync.d",
          "u_reg_sync.acknowledge_q", "u_reg_sync.request_q"]
reason = "Gray-coded queue pointers through three stages; bundle request and acknowledge through two"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_sync.bundle_q"]
reason = "the register bundle is held from its capture until the acknowledge, and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_queue.g_entry[*].entry_q"]
reason = "queue entries are written before the Gray write pointer that exposes them, and read by the pixel side only behind its synchronized copy"
