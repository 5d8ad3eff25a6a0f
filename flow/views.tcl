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

# A view of one mode (VIEW_MODE) carries the mode in its file and
# library names, and only its constraints and timing model are written.
# VIEW_TARGET names the make target in the headers.
set mode ""
set view $stem
set library $::env(DESIGN_NAME)_$corner
set in_mode ""
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
  set view $stem\_$mode
  set library $::env(DESIGN_NAME)_$mode\_$corner
  set in_mode " in [dict get {func function shift shift} $mode] mode"
}
set target views
if {[info exists ::env(VIEW_TARGET)]} {
  set target $::env(VIEW_TARGET)
}
set reset_arcs [expr {[info exists ::env(VIEW_RESET_ARCS)] && $::env(VIEW_RESET_ARCS) eq "1"}]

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
if {$corner eq "slow" && $mode eq ""} {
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

write_sdc -digits 6 $view\_$corner.sdc.raw
write_with_header $view\_$corner.sdc.raw $view\_$corner.sdc [join [list \
  "# [file tail $view]_$corner.sdc" \
  "# Constraints of the routed compare engine$in_mode as the timer holds them" \
  "# at the [dict get $conditions $corner]" \
  "#" \
  "# Generated from the routed layout by make $target (flow/views.tcl)."] \n]

# ====================================================================
# Timing model
# ====================================================================

# The model leaves out exceptions with -through or -to. rst_pix_n, whose
# bounds end at its synchronizers, is therefore tighter in the model
# than in the block.
write_timing_model -library_name $library $view\_$corner.lib.raw
report_checks -path_delay min_max -format end -group_path_count 1

# The reset pins' groups are rewritten after the model, because the
# model times every reset as data against every clock that it reaches
if {$reset_arcs} {
  set model $view\_$corner.lib.raw
  source [file join [file dirname [info script]] reset_arcs.tcl]
}

write_with_header $view\_$corner.lib.raw $view\_$corner.lib [join [list \
  "/* [file tail $view]_$corner.lib" \
  "   Timing model of the routed compare engine$in_mode at the" \
  "   [dict get $conditions $corner]" \
  "" \
  "   Generated from the routed layout by make $target (flow/views.tcl)." \
  "   Do not edit: sign-off compares it with a fresh build. */"] \n]
