# ====================================================================
# compare_engine.toml
# Sign-off configuration of the compare engine
# ====================================================================

include  = "signoff/compare_engine.limits.toml"
design   = "design.json"
patience = 3

[decks]
extra_rules = false

# Layout work folder; signoff run ... -D flow=build/OTHER judges another
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/compare_engine.v"
def   = "$flow/results/ihp-sg13g2/compare_engine/base/6_final.def"
gds   = "$flow/results/ihp-sg13g2/compare_engine/base/6_final.gds"

# ====================================================================
# Hand-off views
# ====================================================================

# make views writes these from the routed layout; the committed copies
# in views/ must equal them
[[rebuilt]]
committed = "views/*.lef"
built     = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$flow/views/*.lib"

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

# ====================================================================
# Power
# ====================================================================

# BEGIN power sources
# Generated by flow/power_sources.py from the final DEF: where the chip's
# TopMetal2 straps (151.2 um apart on each net) cross the TopMetal1 pins.
[power]
sources.VDD = [
  ["TopMetal1", 66.76, 104.32], ["TopMetal1", 142.36, 104.32], ["TopMetal1", 217.96, 104.32],
  ["TopMetal1", 293.56, 104.32], ["TopMetal1", 369.16, 104.32], ["TopMetal1", 444.76, 104.32],
  ["TopMetal1", 520.36, 104.32], ["TopMetal1", 595.96, 104.32], ["TopMetal1", 671.56, 104.32],
  ["TopMetal1", 747.16, 104.32], ["TopMetal1", 822.76, 104.32], ["TopMetal1", 898.36, 104.32],
  ["TopMetal1", 973.96, 104.32], ["TopMetal1", 1049.56, 104.32], ["TopMetal1", 1125.16, 104.32],
  ["TopMetal1", 1200.76, 104.32], ["TopMetal1", 1276.36, 104.32], ["TopMetal1", 1351.96, 104.32],
  ["TopMetal1", 1427.56, 104.32], ["TopMetal1", 1503.16, 104.32], ["TopMetal1", 1578.76, 104.32],
  ["TopMetal1", 1654.36, 104.32], ["TopMetal1", 1729.96, 104.32], ["TopMetal1", 1805.56, 104.32],
  ["TopMetal1", 1881.16, 104.32], ["TopMetal1", 1956.76, 104.32], ["TopMetal1", 2032.36, 104.32],
  ["TopMetal1", 2107.96, 104.32], ["TopMetal1", 2183.56, 104.32], ["TopMetal1", 2259.16, 104.32],
  ["TopMetal1", 2334.76, 104.32], ["TopMetal1", 2410.36, 104.32], ["TopMetal1", 2485.96, 104.32],
  ["TopMetal1", 66.76, 255.52], ["TopMetal1", 142.36, 255.52], ["TopMetal1", 217.96, 255.52],
  ["TopMetal1", 293.56, 255.52], ["TopMetal1", 369.16, 255.52], ["TopMetal1", 444.76, 255.52],
  ["TopMetal1", 520.36, 255.52], ["TopMetal1", 595.96, 255.52], ["TopMetal1", 671.56, 255.52],
  ["TopMetal1", 747.16, 255.52], ["TopMetal1", 822.76, 255.52], ["TopMetal1", 898.36, 255.52],
  ["TopMetal1", 973.96, 255.52], ["TopMetal1", 1049.56, 255.52], ["TopMetal1", 1125.16, 255.52],
  ["TopMetal1", 1200.76, 255.52], ["TopMetal1", 1276.36, 255.52], ["TopMetal1", 1351.96, 255.52],
  ["TopMetal1", 1427.56, 255.52], ["TopMetal1", 1503.16, 255.52], ["TopMetal1", 1578.76, 255.52],
  ["TopMetal1", 1654.36, 255.52], ["TopMetal1", 1729.96, 255.52], ["TopMetal1", 1805.56, 255.52],
  ["TopMetal1", 1881.16, 255.52], ["TopMetal1", 1956.76, 255.52], ["TopMetal1", 2032.36, 255.52],
  ["TopMetal1", 2107.96, 255.52], ["TopMetal1", 2183.56, 255.52], ["TopMetal1", 2259.16, 255.52],
  ["TopMetal1", 2334.76, 255.52], ["TopMetal1", 2410.36, 255.52], ["TopMetal1", 2485.96, 255.52],
  ["TopMetal1", 66.76, 406.72], ["TopMetal1", 142.36, 406.72], ["TopMetal1", 217.96, 406.72],
  ["TopMetal1", 293.56, 406.72], ["TopMetal1", 369.16, 406.72], ["TopMetal1", 444.76, 406.72],
  ["TopMetal1", 520.36, 406.72], ["TopMetal1", 595.96, 406.72], ["TopMetal1", 671.56, 406.72],
  ["TopMetal1", 747.16, 406.72], ["TopMetal1", 822.76, 406.72], ["TopMetal1", 898.36, 406.72],
  ["TopMetal1", 973.96, 406.72], ["TopMetal1", 1049.56, 406.72], ["TopMetal1", 1125.16, 406.72],
  ["TopMetal1", 1200.76, 406.72], ["TopMetal1", 1276.36, 406.72], ["TopMetal1", 1351.96, 406.72],
  ["TopMetal1", 1427.56, 406.72], ["TopMetal1", 1503.16, 406.72], ["TopMetal1", 1578.76, 406.72],
  ["TopMetal1", 1654.36, 406.72], ["TopMetal1", 1729.96, 406.72], ["TopMetal1", 1805.56, 406.72],
  ["TopMetal1", 1881.16, 406.72], ["TopMetal1", 1956.76, 406.72], ["TopMetal1", 2032.36, 406.72],
  ["TopMetal1", 2107.96, 406.72], ["TopMetal1", 2183.56, 406.72], ["TopMetal1", 2259.16, 406.72],
  ["TopMetal1", 2334.76, 406.72], ["TopMetal1", 2410.36, 406.72], ["TopMetal1", 2485.96, 406.72],
  ["TopMetal1", 66.76, 557.92], ["TopMetal1", 142.36, 557.92], ["TopMetal1", 217.96, 557.92],
  ["TopMetal1", 293.56, 557.92], ["TopMetal1", 369.16, 557.92], ["TopMetal1", 444.76, 557.92],
  ["TopMetal1", 520.36, 557.92], ["TopMetal1", 595.96, 557.92], ["TopMetal1", 671.56, 557.92],
  ["TopMetal1", 747.16, 557.92], ["TopMetal1", 822.76, 557.92], ["TopMetal1", 898.36, 557.92],
  ["TopMetal1", 973.96, 557.92], ["TopMetal1", 1049.56, 557.92], ["TopMetal1", 1125.16, 557.92],
  ["TopMetal1", 1200.76, 557.92], ["TopMetal1", 1276.36, 557.92], ["TopMetal1", 1351.96, 557.92],
  ["TopMetal1", 1427.56, 557.92], ["TopMetal1", 1503.16, 557.92], ["TopMetal1", 1578.76, 557.92],
  ["TopMetal1", 1654.36, 557.92], ["TopMetal1", 1729.96, 557.92], ["TopMetal1", 1805.56, 557.92],
  ["TopMetal1", 1881.16, 557.92], ["TopMetal1", 1956.76, 557.92], ["TopMetal1", 2032.36, 557.92],
  ["TopMetal1", 2107.96, 557.92], ["TopMetal1", 2183.56, 557.92], ["TopMetal1", 2259.16, 557.92],
  ["TopMetal1", 2334.76, 557.92], ["TopMetal1", 2410.36, 557.92], ["TopMetal1", 2485.96, 557.92],
  ["TopMetal1", 66.76, 709.12], ["TopMetal1", 142.36, 709.12], ["TopMetal1", 217.96, 709.12],
  ["TopMetal1", 293.56, 709.12], ["TopMetal1", 369.16, 709.12], ["TopMetal1", 444.76, 709.12],
  ["TopMetal1", 520.36, 709.12], ["TopMetal1", 595.96, 709.12], ["TopMetal1", 671.56, 709.12],
  ["TopMetal1", 747.16, 709.12], ["TopMetal1", 822.76, 709.12], ["TopMetal1", 898.36, 709.12],
  ["TopMetal1", 973.96, 709.12], ["TopMetal1", 1049.56, 709.12], ["TopMetal1", 1125.16, 709.12],
  ["TopMetal1", 1200.76, 709.12], ["TopMetal1", 1276.36, 709.12], ["TopMetal1", 1351.96, 709.12],
  ["TopMetal1", 1427.56, 709.12], ["TopMetal1", 1503.16, 709.12], ["TopMetal1", 1578.76, 709.12],
  ["TopMetal1", 1654.36, 709.12], ["TopMetal1", 1729.96, 709.12], ["TopMetal1", 1805.56, 709.12],
  ["TopMetal1", 1881.16, 709.12], ["TopMetal1", 1956.76, 709.12], ["TopMetal1", 2032.36, 709.12],
  ["TopMetal1", 2107.96, 709.12], ["TopMetal1", 2183.56, 709.12], ["TopMetal1", 2259.16, 709.12],
  ["TopMetal1", 2334.76, 709.12], ["TopMetal1", 2410.36, 709.12], ["TopMetal1", 2485.96, 709.12],
  ["TopMetal1", 66.76, 860.32], ["TopMetal1", 142.36, 860.32], ["TopMetal1", 217.96, 860.32],
  ["TopMetal1", 293.56, 860.32], ["TopMetal1", 369.16, 860.32], ["TopMetal1", 444.76, 860.32],
  ["TopMetal1", 520.36, 860.32], ["TopMetal1", 595.96, 860.32], ["TopMetal1", 671.56, 860.32],
  ["TopMetal1", 747.16, 860.32], ["TopMetal1", 822.76, 860.32], ["TopMetal1", 898.36, 860.32],
  ["TopMetal1", 973.96, 860.32], ["TopMetal1", 1049.56, 860.32], ["TopMetal1", 1125.16, 860.32],
  ["TopMetal1", 1200.76, 860.32], ["TopMetal1", 1276.36, 860.32], ["TopMetal1", 1351.96, 860.32],
  ["TopMetal1", 1427.56, 860.32], ["TopMetal1", 1503.16, 860.32], ["TopMetal1", 1578.76, 860.32],
  ["TopMetal1", 1654.36, 860.32], ["TopMetal1", 1729.96, 860.32], ["TopMetal1", 1805.56, 860.32],
  ["TopMetal1", 1881.16, 860.32], ["TopMetal1", 1956.76, 860.32], ["TopMetal1", 2032.36, 860.32],
  ["TopMetal1", 2107.96, 860.32], ["TopMetal1", 2183.56, 860.32], ["TopMetal1", 2259.16, 860.32],
  ["TopMetal1", 2334.76, 860.32], ["TopMetal1", 2410.36, 860.32], ["TopMetal1", 2485.96, 860.32],
  ["TopMetal1", 66.76, 1011.52], ["TopMetal1", 142.36, 1011.52], ["TopMetal1", 217.96, 1011.52],
  ["TopMetal1", 293.56, 1011.52], ["TopMetal1", 369.16, 1011.52], ["TopMetal1", 444.76, 1011.52],
  ["TopMetal1", 520.36, 1011.52], ["TopMetal1", 595.96, 1011.52], ["TopMetal1", 671.56, 1011.52],
  ["TopMetal1", 747.16, 1011.52], ["TopMetal1", 822.76, 1011.52], ["TopMetal1", 898.36, 1011.52],
  ["TopMetal1", 973.96, 1011.52], ["TopMetal1", 1049.56, 1011.52], ["TopMetal1", 1125.16, 1011.52],
  ["TopMetal1", 1200.76, 1011.52], ["TopMetal1", 1276.36, 1011.52], ["TopMetal1", 1351.96, 1011.52],
  ["TopMetal1", 1427.56, 1011.52], ["TopMetal1", 1503.16, 1011.52], ["TopMetal1", 1578.76, 1011.52],
  ["TopMetal1", 1654.36, 1011.52], ["TopMetal1", 1729.96, 1011.52], ["TopMetal1", 1805.56, 1011.52],
  ["TopMetal1", 1881.16, 1011.52], ["TopMetal1", 1956.76, 1011.52], ["TopMetal1", 2032.36, 1011.52],
  ["TopMetal1", 2107.96, 1011.52], ["TopMetal1", 2183.56, 1011.52], ["TopMetal1", 2259.16, 1011.52],
  ["TopMetal1", 2334.76, 1011.52], ["TopMetal1", 2410.36, 1011.52], ["TopMetal1", 2485.96, 1011.52],
  ["TopMetal1", 66.76, 1162.72], ["TopMetal1", 142.36, 1162.72], ["TopMetal1", 217.96, 1162.72],
  ["TopMetal1", 293.56, 1162.72], ["TopMetal1", 369.16, 1162.72], ["TopMetal1", 444.76, 1162.72],
  ["TopMetal1", 520.36, 1162.72], ["TopMetal1", 595.96, 1162.72], ["TopMetal1", 671.56, 1162.72],
  ["TopMetal1", 747.16, 1162.72], ["TopMetal1", 822.76, 1162.72], ["TopMetal1", 898.36, 1162.72],
  ["TopMetal1", 973.96, 1162.72], ["TopMetal1", 1049.56, 1162.72], ["TopMetal1", 1125.16, 1162.72],
  ["TopMetal1", 1200.76, 1162.72], ["TopMetal1", 1276.36, 1162.72], ["TopMetal1", 1351.96, 1162.72],
  ["TopMetal1", 1427.56, 1162.72], ["TopMetal1", 1503.16, 1162.72], ["TopMetal1", 1578.76, 1162.72],
  ["TopMetal1", 1654.36, 1162.72], ["TopMetal1", 1729.96, 1162.72], ["TopMetal1", 1805.56, 1162.72],
  ["TopMetal1", 1881.16, 1162.72], ["TopMetal1", 1956.76, 1162.72], ["TopMetal1", 2032.36, 1162.72],
  ["TopMetal1", 2107.96, 1162.72], ["TopMetal1", 2183.56, 1162.72], ["TopMetal1", 2259.16, 1162.72],
  ["TopMetal1", 2334.76, 1162.72], ["TopMetal1", 2410.36, 1162.72], ["TopMetal1", 2485.96, 1162.72],
  ["TopMetal1", 66.76, 1313.92], ["TopMetal1", 142.36, 1313.92], ["TopMetal1", 217.96, 1313.92],
  ["TopMetal1", 293.56, 1313.92], ["TopMetal1", 369.16, 1313.92], ["TopMetal1", 444.76, 1313.92],
  ["TopMetal1", 520.36, 1313.92], ["TopMetal1", 595.96, 1313.92], ["TopMetal1", 671.56, 1313.92],
  ["TopMetal1", 747.16, 1313.92], ["TopMetal1", 822.76, 1313.92], ["TopMetal1", 898.36, 1313.92],
  ["TopMetal1", 973.96, 1313.92], ["TopMetal1", 1049.56, 1313.92], ["TopMetal1", 1125.16, 1313.92],
  ["TopMetal1", 1200.76, 1313.92], ["TopMetal1", 1276.36, 1313.92], ["TopMetal1", 1351.96, 1313.92],
  ["TopMetal1", 1427.56, 1313.92], ["TopMetal1", 1503.16, 1313.92], ["TopMetal1", 1578.76, 1313.92],
  ["TopMetal1", 1654.36, 1313.92], ["TopMetal1", 1729.96, 1313.92], ["TopMetal1", 1805.56, 1313.92],
  ["TopMetal1", 1881.16, 1313.92], ["TopMetal1", 1956.76, 1313.92], ["TopMetal1", 2032.36, 1313.92],
  ["TopMetal1", 2107.96, 1313.92], ["TopMetal1", 2183.56, 1313.92], ["TopMetal1", 2259.16, 1313.92],
  ["TopMetal1", 2334.76, 1313.92], ["TopMetal1", 2410.36, 1313.92], ["TopMetal1", 2485.96, 1313.92],
  ["TopMetal1", 66.76, 1465.12], ["TopMetal1", 142.36, 1465.12], ["TopMetal1", 217.96, 1465.12],
  ["TopMetal1", 293.56, 1465.12], ["TopMetal1", 369.16, 1465.12], ["TopMetal1", 444.76, 1465.12],
  ["TopMetal1", 520.36, 1465.12], ["TopMetal1", 595.96, 1465.12], ["TopMetal1", 671.56, 1465.12],
  ["TopMetal1", 747.16, 1465.12], ["TopMetal1", 822.76, 1465.12], ["TopMetal1", 898.36, 1465.12],
  ["TopMetal1", 973.96, 1465.12], ["TopMetal1", 1049.56, 1465.12], ["TopMetal1", 1125.16, 1465.12],
  ["TopMetal1", 1200.76, 1465.12], ["TopMetal1", 1276.36, 1465.12], ["TopMetal1", 1351.96, 1465.12],
  ["TopMetal1", 1427.56, 1465.12], ["TopMetal1", 1503.16, 1465.12], ["TopMetal1", 1578.76, 1465.12],
  ["TopMetal1", 1654.36, 1465.12], ["TopMetal1", 1729.96, 1465.12], ["TopMetal1", 1805.56, 1465.12],
  ["TopMetal1", 1881.16, 1465.12], ["TopMetal1", 1956.76, 1465.12], ["TopMetal1", 2032.36, 1465.12],
  ["TopMetal1", 2107.96, 1465.12], ["TopMetal1", 2183.56, 1465.12], ["TopMetal1", 2259.16, 1465.12],
  ["TopMetal1", 2334.76, 1465.12], ["TopMetal1", 2410.36, 1465.12], ["TopMetal1", 2485.96, 1465.12],
]
sources.VSS = [
  ["TopMetal1", 28.96, 28.72], ["TopMetal1", 104.56, 28.72], ["TopMetal1", 180.16, 28.72],
  ["TopMetal1", 255.76, 28.72], ["TopMetal1", 331.36, 28.72], ["TopMetal1", 406.96, 28.72],
  ["TopMetal1", 482.56, 28.72], ["TopMetal1", 558.16, 28.72], ["TopMetal1", 633.76, 28.72],
  ["TopMetal1", 709.36, 28.72], ["TopMetal1", 784.96, 28.72], ["TopMetal1", 860.56, 28.72],
  ["TopMetal1", 936.16, 28.72], ["TopMetal1", 1011.76, 28.72], ["TopMetal1", 1087.36, 28.72],
  ["TopMetal1", 1162.96, 28.72], ["TopMetal1", 1238.56, 28.72], ["TopMetal1", 1314.16, 28.72],
  ["TopMetal1", 1389.76, 28.72], ["TopMetal1", 1465.36, 28.72], ["TopMetal1", 1540.96, 28.72],
  ["TopMetal1", 1616.56, 28.72], ["TopMetal1", 1692.16, 28.72], ["TopMetal1", 1767.76, 28.72],
  ["TopMetal1", 1843.36, 28.72], ["TopMetal1", 1918.96, 28.72], ["TopMetal1", 1994.56, 28.72],
  ["TopMetal1", 2070.16, 28.72], ["TopMetal1", 2145.76, 28.72], ["TopMetal1", 2221.36, 28.72],
  ["TopMetal1", 2296.96, 28.72], ["TopMetal1", 2372.56, 28.72], ["TopMetal1", 2448.16, 28.72],
  ["TopMetal1", 28.96, 179.92], ["TopMetal1", 104.56, 179.92], ["TopMetal1", 180.16, 179.92],
  ["TopMetal1", 255.76, 179.92], ["TopMetal1", 331.36, 179.92], ["TopMetal1", 406.96, 179.92],
  ["TopMetal1", 482.56, 179.92], ["TopMetal1", 558.16, 179.92], ["TopMetal1", 633.76, 179.92],
  ["TopMetal1", 709.36, 179.92], ["TopMetal1", 784.96, 179.92], ["TopMetal1", 860.56, 179.92],
  ["TopMetal1", 936.16, 179.92], ["TopMetal1", 1011.76, 179.92], ["TopMetal1", 1087.36, 179.92],
  ["TopMetal1", 1162.96, 179.92], ["TopMetal1", 1238.56, 179.92], ["TopMetal1", 1314.16, 179.92],
  ["TopMetal1", 1389.76, 179.92], ["TopMetal1", 1465.36, 179.92], ["TopMetal1", 1540.96, 179.92],
  ["TopMetal1", 1616.56, 179.92], ["TopMetal1", 1692.16, 179.92], ["TopMetal1", 1767.76, 179.92],
  ["TopMetal1", 1843.36, 179.92], ["TopMetal1", 1918.96, 179.92], ["TopMetal1", 1994.56, 179.92],
  ["TopMetal1", 2070.16, 179.92], ["TopMetal1", 2145.76, 179.92], ["TopMetal1", 2221.36, 179.92],
  ["TopMetal1", 2296.96, 179.92], ["TopMetal1", 2372.56, 179.92], ["TopMetal1", 2448.16, 179.92],
  ["TopMetal1", 28.96, 331.12], ["TopMetal1", 104.56, 331.12], ["TopMetal1", 180.16, 331.12],
  ["TopMetal1", 255.76, 331.12], ["TopMetal1", 331.36, 331.12], ["TopMetal1", 406.96, 331.12],
  ["TopMetal1", 482.56, 331.12], ["TopMetal1", 558.16, 331.12], ["TopMetal1", 633.76, 331.12],
  ["TopMetal1", 709.36, 331.12], ["TopMetal1", 784.96, 331.12], ["TopMetal1", 860.56, 331.12],
  ["TopMetal1", 936.16, 331.12], ["TopMetal1", 1011.76, 331.12], ["TopMetal1", 1087.36, 331.12],
  ["TopMetal1", 1162.96, 331.12], ["TopMetal1", 1238.56, 331.12], ["TopMetal1", 1314.16, 331.12],
  ["TopMetal1", 1389.76, 331.12], ["TopMetal1", 1465.36, 331.12], ["TopMetal1", 1540.96, 331.12],
  ["TopMetal1", 1616.56, 331.12], ["TopMetal1", 1692.16, 331.12], ["TopMetal1", 1767.76, 331.12],
  ["TopMetal1", 1843.36, 331.12], ["TopMetal1", 1918.96, 331.12], ["TopMetal1", 1994.56, 331.12],
  ["TopMetal1", 2070.16, 331.12], ["TopMetal1", 2145.76, 331.12], ["TopMetal1", 2221.36, 331.12],
  ["TopMetal1", 2296.96, 331.12], ["TopMetal1", 2372.56, 331.12], ["TopMetal1", 2448.16, 331.12],
  ["TopMetal1", 28.96, 482.32], ["TopMetal1", 104.56, 482.32], ["TopMetal1", 180.16, 482.32],
  ["TopMetal1", 255.76, 482.32], ["TopMetal1", 331.36, 482.32], ["TopMetal1", 406.96, 482.32],
  ["TopMetal1", 482.56, 482.32], ["TopMetal1", 558.16, 482.32], ["TopMetal1", 633.76, 482.32],
  ["TopMetal1", 709.36, 482.32], ["TopMetal1", 784.96, 482.32], ["TopMetal1", 860.56, 482.32],
  ["TopMetal1", 936.16, 482.32], ["TopMetal1", 1011.76, 482.32], ["TopMetal1", 1087.36, 482.32],
  ["TopMetal1", 1162.96, 482.32], ["TopMetal1", 1238.56, 482.32], ["TopMetal1", 1314.16, 482.32],
  ["TopMetal1", 1389.76, 482.32], ["TopMetal1", 1465.36, 482.32], ["TopMetal1", 1540.96, 482.32],
  ["TopMetal1", 1616.56, 482.32], ["TopMetal1", 1692.16, 482.32], ["TopMetal1", 1767.76, 482.32],
  ["TopMetal1", 1843.36, 482.32], ["TopMetal1", 1918.96, 482.32], ["TopMetal1", 1994.56, 482.32],
  ["TopMetal1", 2070.16, 482.32], ["TopMetal1", 2145.76, 482.32], ["TopMetal1", 2221.36, 482.32],
  ["TopMetal1", 2296.96, 482.32], ["TopMetal1", 2372.56, 482.32], ["TopMetal1", 2448.16, 482.32],
  ["TopMetal1", 28.96, 633.52], ["TopMetal1", 104.56, 633.52], ["TopMetal1", 180.16, 633.52],
  ["TopMetal1", 255.76, 633.52], ["TopMetal1", 331.36, 633.52], ["TopMetal1", 406.96, 633.52],
  ["TopMetal1", 482.56, 633.52], ["TopMetal1", 558.16, 633.52], ["TopMetal1", 633.76, 633.52],
  ["TopMetal1", 709.36, 633.52], ["TopMetal1", 784.96, 633.52], ["TopMetal1", 860.56, 633.52],
  ["TopMetal1", 936.16, 633.52], ["TopMetal1", 1011.76, 633.52], ["TopMetal1", 1087.36, 633.52],
  ["TopMetal1", 1162.96, 633.52], ["TopMetal1", 1238.56, 633.52], ["TopMetal1", 1314.16, 633.52],
  ["TopMetal1", 1389.76, 633.52], ["TopMetal1", 1465.36, 633.52], ["TopMetal1", 1540.96, 633.52],
  ["TopMetal1", 1616.56, 633.52], ["TopMetal1", 1692.16, 633.52], ["TopMetal1", 1767.76, 633.52],
  ["TopMetal1", 1843.36, 633.52], ["TopMetal1", 1918.96, 633.52], ["TopMetal1", 1994.56, 633.52],
  ["TopMetal1", 2070.16, 633.52], ["TopMetal1", 2145.76, 633.52], ["TopMetal1", 2221.36, 633.52],
  ["TopMetal1", 2296.96, 633.52], ["TopMetal1", 2372.56, 633.52], ["TopMetal1", 2448.16, 633.52],
  ["TopMetal1", 28.96, 784.72], ["TopMetal1", 104.56, 784.72], ["TopMetal1", 180.16, 784.72],
  ["TopMetal1", 255.76, 784.72], ["TopMetal1", 331.36, 784.72], ["TopMetal1", 406.96, 784.72],
  ["TopMetal1", 482.56, 784.72], ["TopMetal1", 558.16, 784.72], ["TopMetal1", 633.76, 784.72],
  ["TopMetal1", 709.36, 784.72], ["TopMetal1", 784.96, 784.72], ["TopMetal1", 860.56, 784.72],
  ["TopMetal1", 936.16, 784.72], ["TopMetal1", 1011.76, 784.72], ["TopMetal1", 1087.36, 784.72],
  ["TopMetal1", 1162.96, 784.72], ["TopMetal1", 1238.56, 784.72], ["TopMetal1", 1314.16, 784.72],
  ["TopMetal1", 1389.76, 784.72], ["TopMetal1", 1465.36, 784.72], ["TopMetal1", 1540.96, 784.72],
  ["TopMetal1", 1616.56, 784.72], ["TopMetal1", 1692.16, 784.72], ["TopMetal1", 1767.76, 784.72],
  ["TopMetal1", 1843.36, 784.72], ["TopMetal1", 1918.96, 784.72], ["TopMetal1", 1994.56, 784.72],
  ["TopMetal1", 2070.16, 784.72], ["TopMetal1", 2145.76, 784.72], ["TopMetal1", 2221.36, 784.72],
  ["TopMetal1", 2296.96, 784.72], ["TopMetal1", 2372.56, 784.72], ["TopMetal1", 2448.16, 784.72],
  ["TopMetal1", 28.96, 935.92], ["TopMetal1", 104.56, 935.92], ["TopMetal1", 180.16, 935.92],
  ["TopMetal1", 255.76, 935.92], ["TopMetal1", 331.36, 935.92], ["TopMetal1", 406.96, 935.92],
  ["TopMetal1", 482.56, 935.92], ["TopMetal1", 558.16, 935.92], ["TopMetal1", 633.76, 935.92],
  ["TopMetal1", 709.36, 935.92], ["TopMetal1", 784.96, 935.92], ["TopMetal1", 860.56, 935.92],
  ["TopMetal1", 936.16, 935.92], ["TopMetal1", 1011.76, 935.92], ["TopMetal1", 1087.36, 935.92],
  ["TopMetal1", 1162.96, 935.92], ["TopMetal1", 1238.56, 935.92], ["TopMetal1", 1314.16, 935.92],
  ["TopMetal1", 1389.76, 935.92], ["TopMetal1", 1465.36, 935.92], ["TopMetal1", 1540.96, 935.92],
  ["TopMetal1", 1616.56, 935.92], ["TopMetal1", 1692.16, 935.92], ["TopMetal1", 1767.76, 935.92],
  ["TopMetal1", 1843.36, 935.92], ["TopMetal1", 1918.96, 935.92], ["TopMetal1", 1994.56, 935.92],
  ["TopMetal1", 2070.16, 935.92], ["TopMetal1", 2145.76, 935.92], ["TopMetal1", 2221.36, 935.92],
  ["TopMetal1", 2296.96, 935.92], ["TopMetal1", 2372.56, 935.92], ["TopMetal1", 2448.16, 935.92],
  ["TopMetal1", 28.96, 1087.12], ["TopMetal1", 104.56, 1087.12], ["TopMetal1", 180.16, 1087.12],
  ["TopMetal1", 255.76, 1087.12], ["TopMetal1", 331.36, 1087.12], ["TopMetal1", 406.96, 1087.12],
  ["TopMetal1", 482.56, 1087.12], ["TopMetal1", 558.16, 1087.12], ["TopMetal1", 633.76, 1087.12],
  ["TopMetal1", 709.36, 1087.12], ["TopMetal1", 784.96, 1087.12], ["TopMetal1", 860.56, 1087.12],
  ["TopMetal1", 936.16, 1087.12], ["TopMetal1", 1011.76, 1087.12], ["TopMetal1", 1087.36, 1087.12],
  ["TopMetal1", 1162.96, 1087.12], ["TopMetal1", 1238.56, 1087.12], ["TopMetal1", 1314.16, 1087.12],
  ["TopMetal1", 1389.76, 1087.12], ["TopMetal1", 1465.36, 1087.12], ["TopMetal1", 1540.96, 1087.12],
  ["TopMetal1", 1616.56, 1087.12], ["TopMetal1", 1692.16, 1087.12], ["TopMetal1", 1767.76, 1087.12],
  ["TopMetal1", 1843.36, 1087.12], ["TopMetal1", 1918.96, 1087.12], ["TopMetal1", 1994.56, 1087.12],
  ["TopMetal1", 2070.16, 1087.12], ["TopMetal1", 2145.76, 1087.12], ["TopMetal1", 2221.36, 1087.12],
  ["TopMetal1", 2296.96, 1087.12], ["TopMetal1", 2372.56, 1087.12], ["TopMetal1", 2448.16, 1087.12],
  ["TopMetal1", 28.96, 1238.32], ["TopMetal1", 104.56, 1238.32], ["TopMetal1", 180.16, 1238.32],
  ["TopMetal1", 255.76, 1238.32], ["TopMetal1", 331.36, 1238.32], ["TopMetal1", 406.96, 1238.32],
  ["TopMetal1", 482.56, 1238.32], ["TopMetal1", 558.16, 1238.32], ["TopMetal1", 633.76, 1238.32],
  ["TopMetal1", 709.36, 1238.32], ["TopMetal1", 784.96, 1238.32], ["TopMetal1", 860.56, 1238.32],
  ["TopMetal1", 936.16, 1238.32], ["TopMetal1", 1011.76, 1238.32], ["TopMetal1", 1087.36, 1238.32],
  ["TopMetal1", 1162.96, 1238.32], ["TopMetal1", 1238.56, 1238.32], ["TopMetal1", 1314.16, 1238.32],
  ["TopMetal1", 1389.76, 1238.32], ["TopMetal1", 1465.36, 1238.32], ["TopMetal1", 1540.96, 1238.32],
  ["TopMetal1", 1616.56, 1238.32], ["TopMetal1", 1692.16, 1238.32], ["TopMetal1", 1767.76, 1238.32],
  ["TopMetal1", 1843.36, 1238.32], ["TopMetal1", 1918.96, 1238.32], ["TopMetal1", 1994.56, 1238.32],
  ["TopMetal1", 2070.16, 1238.32], ["TopMetal1", 2145.76, 1238.32], ["TopMetal1", 2221.36, 1238.32],
  ["TopMetal1", 2296.96, 1238.32], ["TopMetal1", 2372.56, 1238.32], ["TopMetal1", 2448.16, 1238.32],
  ["TopMetal1", 28.96, 1389.52], ["TopMetal1", 104.56, 1389.52], ["TopMetal1", 180.16, 1389.52],
  ["TopMetal1", 255.76, 1389.52], ["TopMetal1", 331.36, 1389.52], ["TopMetal1", 406.96, 1389.52],
  ["TopMetal1", 482.56, 1389.52], ["TopMetal1", 558.16, 1389.52], ["TopMetal1", 633.76, 1389.52],
  ["TopMetal1", 709.36, 1389.52], ["TopMetal1", 784.96, 1389.52], ["TopMetal1", 860.56, 1389.52],
  ["TopMetal1", 936.16, 1389.52], ["TopMetal1", 1011.76, 1389.52], ["TopMetal1", 1087.36, 1389.52],
  ["TopMetal1", 1162.96, 1389.52], ["TopMetal1", 1238.56, 1389.52], ["TopMetal1", 1314.16, 1389.52],
  ["TopMetal1", 1389.76, 1389.52], ["TopMetal1", 1465.36, 1389.52], ["TopMetal1", 1540.96, 1389.52],
  ["TopMetal1", 1616.56, 1389.52], ["TopMetal1", 1692.16, 1389.52], ["TopMetal1", 1767.76, 1389.52],
  ["TopMetal1", 1843.36, 1389.52], ["TopMetal1", 1918.96, 1389.52], ["TopMetal1", 1994.56, 1389.52],
  ["TopMetal1", 2070.16, 1389.52], ["TopMetal1", 2145.76, 1389.52], ["TopMetal1", 2221.36, 1389.52],
  ["TopMetal1", 2296.96, 1389.52], ["TopMetal1", 2372.56, 1389.52], ["TopMetal1", 2448.16, 1389.52],
  ["TopMetal1", 28.96, 1540.72], ["TopMetal1", 104.56, 1540.72], ["TopMetal1", 180.16, 1540.72],
  ["TopMetal1", 255.76, 1540.72], ["TopMetal1", 331.36, 1540.72], ["TopMetal1", 406.96, 1540.72],
  ["TopMetal1", 482.56, 1540.72], ["TopMetal1", 558.16, 1540.72], ["TopMetal1", 633.76, 1540.72],
  ["TopMetal1", 709.36, 1540.72], ["TopMetal1", 784.96, 1540.72], ["TopMetal1", 860.56, 1540.72],
  ["TopMetal1", 936.16, 1540.72], ["TopMetal1", 1011.76, 1540.72], ["TopMetal1", 1087.36, 1540.72],
  ["TopMetal1", 1162.96, 1540.72], ["TopMetal1", 1238.56, 1540.72], ["TopMetal1", 1314.16, 1540.72],
  ["TopMetal1", 1389.76, 1540.72], ["TopMetal1", 1465.36, 1540.72], ["TopMetal1", 1540.96, 1540.72],
  ["TopMetal1", 1616.56, 1540.72], ["TopMetal1", 1692.16, 1540.72], ["TopMetal1", 1767.76, 1540.72],
  ["TopMetal1", 1843.36, 1540.72], ["TopMetal1", 1918.96, 1540.72], ["TopMetal1", 1994.56, 1540.72],
  ["TopMetal1", 2070.16, 1540.72], ["TopMetal1", 2145.76, 1540.72], ["TopMetal1", 2221.36, 1540.72],
  ["TopMetal1", 2296.96, 1540.72], ["TopMetal1", 2372.56, 1540.72], ["TopMetal1", 2448.16, 1540.72],
]
# END power sources
