# ====================================================================
# compare_engine_crossings_1_6.toml
# Handshake crossings of releases 1.0 to 1.6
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
