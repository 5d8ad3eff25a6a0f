# ====================================================================
# views_extract.tcl
# Parasitics of the routed block at both extraction corners
# ====================================================================

# The block is extracted as sign-off extracts it, by OpenRCX from the
# DEF. The layout tool's own extractor read 3.4% more capacitance over
# the same rules (752.6 pF against 727.9 pF nominal, all nets).
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# ====================================================================
# Via resistance
# ====================================================================

# Read over the technology LEF, every cut layer has the kit's resistance
# (20 ohm a Via1 cut). The routed database holds the flow's estimates
# instead (2 ohm), which is why the DEF is extracted and not the database.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    error "cut layer [$layer getName] has no resistance"
  }
}

# ====================================================================
# Nominal extraction
# ====================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)

set nominal $::env(VIEW_DIR)/$::env(DESIGN_NAME)_nominal.spef
write_spef $nominal

# ====================================================================
# Max RC and min RC
# ====================================================================

# The kit's rules hold the nominal model alone. Max RC and min RC take
# its capacitance times 1.12 and 0.88, written as the capacitance unit
# of each file, and keep its resistance.
foreach {corner factor} {slow 1.12 fast 0.88} {
  set source [open $nominal r]
  set target [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
  while {[gets $source line] >= 0 && $line ne "*C_UNIT 1 PF"} {
    puts $target $line
  }
  if {[eof $source]} {
    error "$nominal has no line *C_UNIT 1 PF"
  }
  puts $target "*C_UNIT $factor PF"
  fcopy $source $target
  close $source
  close $target
}

file delete $nominal
