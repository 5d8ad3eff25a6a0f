# ====================================================================
# views.tcl
# Hand-off views of the routed block, one corner
# ====================================================================

# One corner a session, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

set corner $::env(VIEW_CORNER)
set stem   $::env(VIEW_DIR)/$::env(DESIGN_NAME)

set conditions [dict create \
  slow "slow corner (1.08 V, 125 C, max RC)" \
  fast "fast corner (1.32 V, -40 C, min RC)"]

# Each committed view is rebuilt and compared byte for byte, so the
# tool's first line, which carries its version, gives way to a header
# that names the generator and holds nothing that changes between runs.
proc write_with_header {raw final header} {
  set source [open $raw r]
  set text [read $source]
  close $source
  regsub {^[^\n]*generated-by:[^\n]*\n} $text {} text
  if {[string first "generated-by:" $text] >= 0} {
    error "$raw still names its tool"
  }
  set target [open $final w]
  puts $target $header
  puts -nonewline $target $text
  close $target
  file delete $raw
}

# ====================================================================
# Abstract and netlist
# ====================================================================

# Every layer in use is blocked over the whole die, which leaves the
# chip TopMetal2 alone above the block.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef.raw
  write_with_header $stem.lef.raw $stem.lef [join [list \
    "# [file tail $stem].lef" \
    "# Abstract of the routed compare engine" \
    "#" \
    "# Generated from the routed layout by make views (flow/views.tcl)." \
    "# Do not edit: sign-off compares it with a fresh build."] \n]

  write_verilog -remove_cells $::env(FILL_CELLS) $stem.v
}

# ====================================================================
# Parasitics and constraints
# ====================================================================

read_spef $stem\_$corner.spef

# Port budgets count from the registers' mean clock arrival once the
# tree is built, so the parasitics are read first. They are read again
# after the constraints, as in sign-off, since a load set after the
# first arrival would not reach the nets already reduced.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $stem\_$corner.spef

write_sdc -digits 6 $stem\_$corner.sdc.raw
write_with_header $stem\_$corner.sdc.raw $stem\_$corner.sdc [join [list \
  "# [file tail $stem]_$corner.sdc" \
  "# Constraints of the routed compare engine as the timer holds them" \
  "# at the [dict get $conditions $corner]" \
  "#" \
  "# Generated from the routed layout by make views (flow/views.tcl)."] \n]

# ====================================================================
# Timing model
# ====================================================================

# The model leaves out exceptions with -through or -to. rst_pix_n, whose
# bounds end at its synchronizers, is therefore tighter in the model
# than in the block.
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $stem\_$corner.lib.raw
write_with_header $stem\_$corner.lib.raw $stem\_$corner.lib [join [list \
  "/* [file tail $stem]_$corner.lib" \
  "   Timing model of the routed compare engine at the" \
  "   [dict get $conditions $corner]" \
  "" \
  "   Generated from the routed layout by make views (flow/views.tcl)." \
  "   Do not edit: sign-off compares it with a fresh build. */"] \n]

report_checks -path_delay min_max -format end -group_path_count 1
