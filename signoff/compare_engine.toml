# ====================================================================
# compare_engine.toml
# Sign-off configuration of the compare engine
# ====================================================================

include = "signoff/compare_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/compare_engine.v"
def   = "build/flow/results/ihp-sg13g2/compare_engine/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/compare_engine/base/6_final.gds"

# ====================================================================
# Macros
# ====================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ====================================================================
# Modes
# ====================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ====================================================================
# Scan
# ====================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained by the layout flow"
