# ====================================================================
# compare_engine_140.toml
# Sign-off configuration of the 140 MHz speed grade (release 1.2)
# ====================================================================

include  = ["signoff/compare_engine_140.limits.toml", "signoff/compare_engine_common.toml", "signoff/compare_engine_crossings_1_6.toml", "signoff/compare_engine_power.toml"]
design   = "$design"
patience = 3

# The patched copy of release 1.1, whose design description gives the
# grade's pixel period (grade/grade_140.mk)
[vars]
flow   = "build/flow"
design = "build/grade_140/design.json"

[files]
synth = "build/grade_140/synth/compare_engine.v"
def   = "$flow/results/ihp-sg13g2/compare_engine/grade_140/6_final.def"
gds   = "$flow/results/ihp-sg13g2/compare_engine/grade_140/6_final.gds"

# ====================================================================
# Modes
# ====================================================================

# The constraints take the grade's period and crossing bound from these
# variables, and keep the standard grade's figures without them
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CE_PIX_PERIOD = "7.142", CE_CROSSING_BOUND = "7.142" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CE_PIX_PERIOD = "7.142", CE_CROSSING_BOUND = "7.142" }

# ====================================================================
# Hand-off views of the grade
# ====================================================================

# make grade-views writes these from the grade's layout; the committed
# copies in views/grade_140/ must equal them
[[rebuilt]]
committed = "views/grade_140/*.lef"
built     = "build/grade_140/views/*.lef"

[[rebuilt]]
committed = "views/grade_140/*.lib"
built     = "build/grade_140/views/*.lib"

# ====================================================================
# Release 1.1's outline and pins
# ====================================================================

# The grade drops into the chip's floorplan in place of release 1.1
[frozen]
start  = "$flow/results/ihp-sg13g2/compare_engine/care_mask/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out again, inside release 1.1's outline and with its pins, for the chip's floorplan"
