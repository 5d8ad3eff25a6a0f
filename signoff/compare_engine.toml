# ====================================================================
# compare_engine.toml
# Sign-off configuration of the compare engine
# ====================================================================

include  = ["signoff/compare_engine.limits.toml", "signoff/compare_engine_common.toml", "signoff/compare_engine_crossings_1_6.toml", "signoff/compare_engine_power.toml"]
design   = "design.json"
patience = 3

# Layout work folder; signoff run ... -D flow=build/OTHER judges another
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/compare_engine.v"
def   = "$flow/results/ihp-sg13g2/compare_engine/base/6_final.def"
gds   = "$flow/results/ihp-sg13g2/compare_engine/base/6_final.gds"

# ====================================================================
# Modes
# ====================================================================

# The constraints' own figures are the standard grade's
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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

