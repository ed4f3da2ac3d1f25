# ------------------------------------------------------------------
# wrangel_ras.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------

include = "signoff/wrangel_ras.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/wrangel_ras/1_synth.v"
odb   = "build/wrangel_ras/6_final.odb"
gds   = "build/wrangel_ras/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wrangel_ras_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wrangel_ras_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
