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

# Handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request_level", "u_config_sync.acknowledge"]
to     = ["u_config_sync.u_sync_request.stage1", "u_config_sync.u_sync_acknowledge.stage1"]
reason = "apply and map request level and its acknowledge, a four-phase handshake through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.held_map", "u_config_sync.held_write", "u_config_sync.held_address", "u_config_sync.held_data"]
to     = ["u_config_sync.pixel_map", "u_config_sync.map_write", "u_config_sync.map_addr", "u_config_sync.map_wdata"]
reason = "map request words are held in clk_fab from the issue of a request until it ends, and clk_pix captures them only when the idle pixel side sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.held_pitch", "u_config_sync.held_coef"]
to     = ["u_config_sync.applied_pitch", "u_config_sync.applied_coef"]
reason = "the configuration copy is held in clk_fab for the whole apply handshake, and clk_pix loads it only at the commit, two edges after the synchronized request was captured"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.accepted", "u_config_sync.read_data"]
to     = ["u_config_sync.request_okay", "u_config_sync.request_rdata"]
reason = "the accepted bit and map read data are held in clk_pix while the acknowledge is high, and clk_fab samples them only when the synchronized acknowledge answers the request"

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
