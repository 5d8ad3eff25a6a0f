# ====================================================================
# compare_engine_common.toml
# Sign-off settings shared by the release configurations
# ====================================================================

[decks]
extra_rules = false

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
# Scan
# ====================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained by the layout flow"

# ====================================================================
# Structure
# ====================================================================

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "AHB-Lite htrans[0] only tells SEQ from NONSEQ, and the target serves both alike (Compare engine interface, section 2)"

# ====================================================================
# Crossings
# ====================================================================

# Status into the fabric domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_run_control.run_busy", "u_tap_setup.done", "u_reset_pix.g_async_assert.u_sync_reset.stage2"]
to     = ["u_status_sync.u_sync_busy.stage1", "u_status_sync.u_sync_configured.stage1", "u_status_sync.u_sync_pixel_reset.stage1"]
reason = "busy, configured and pixel reset status, each a single clk_pix register into its own two-stage synchronizer in clk_fab"

# Pixel reset
[[crossing]]
scheme = "reset"
from   = ["rst_pix_n"]
to     = ["u_reset_pix.g_async_assert.u_sync_reset.stage1", "u_reset_pix.g_async_assert.u_sync_reset.stage2"]
modes  = ["func"]
reason = "rst_pix_n clears the pixel reset synchronizer asynchronously and is released through its two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n"]
to     = ["u_clear_pix.g_sync_assert.u_sync_reset.stage1"]
modes  = ["func"]
reason = "the SRAM drive reset copy samples rst_pix_n as data, so both its assertion and its release pass two clk_pix stages"

# Test mode
[[crossing]]
scheme = "other"
from   = ["rst_pix_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so rst_pix_n reaches every pixel register and the fabric's pixel reset synchronizer directly, as a tester input timed against clk_pix in shift"
