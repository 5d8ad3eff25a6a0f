# ====================================================================
# compare_engine_compact.toml
# Sign-off configuration of the compact derivative (release 1.3)
# ====================================================================

include  = ["signoff/compare_engine_compact.limits.toml", "signoff/compare_engine_common.toml"]
design   = "$design"
patience = 3

# The patched copy of release 1.1 at the standard grade; the derivative
# synthesizes it in a build folder of its own (compact/compact.mk)
[vars]
flow   = "build/flow"
design = "build/care_mask/design.json"

[files]
synth = "build/compact/synth/compare_engine.v"
def   = "$flow/results/ihp-sg13g2/compare_engine/compact/6_final.def"
gds   = "$flow/results/ihp-sg13g2/compare_engine/compact/6_final.gds"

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
# Hand-off views of the derivative
# ====================================================================

# make compact-views writes these from the derivative's layout; the
# committed copies in views/compact/ must equal them
[[rebuilt]]
committed = "views/compact/*.lef"
built     = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/compact/views/*.lib"

# ====================================================================
# Release 1.1's ports and pin order
# ====================================================================

# The derivative keeps release 1.1's ports and the order of its pins on
# each edge; its outline, pin places and floorplan are its own
[frozen]
start  = "$flow/results/ihp-sg13g2/compare_engine/care_mask/6_final.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative is release 1.1's design laid out again in a smaller outline, with that release's ports and pin order for the chip's floorplan"

# ====================================================================
# Power
# ====================================================================

# BEGIN power sources
# END power sources
