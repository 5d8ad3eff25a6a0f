# ====================================================================
# dont_use.tcl
# Cells barred from repair in the post-placement step
# ====================================================================

# The stock step repairs without the flow's list, and would upsize scan
# flops to sg13g2_sdfrbp_2 among others
set_dont_use $::env(DONT_USE_CELLS)
