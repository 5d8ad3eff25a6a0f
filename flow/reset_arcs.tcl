# ====================================================================
# reset_arcs.tcl
# Reset checks and clear arcs of a mode's model
# ====================================================================

# Sourced by views.tcl in the session that wrote the model, with $model
# (the raw Liberty file) and $mode set. It edits the file in place.

# ====================================================================
# Reset pins by mode
# ====================================================================

# A reset keeps its checks against the clocks that it names as recovery
# and removal, and loses the rest. With clear set, it also gets clear or
# preset arcs to the outputs that it resets.
set reset_pins [dict create \
  func  {rst_fab_n {checks clk_fab clear 0} rst_pix_n {checks {} clear 1}} \
  shift {rst_fab_n {checks clk_fab clear 0} rst_pix_n {checks clk_pix clear 0}}]

# VIEW_RESET_FULL=1 adds what the table above leaves out: the fabric
# reset's clear arcs in both modes, and in shift mode the pixel reset's
# check against clk_fab (the status synchronizer, reached through the
# test bypass) and its clear arcs. The check against clk_fab ends on the
# synchronizer's data input, but it times the reset's release like the
# others, so it is written as recovery and removal too. The views of
# release 1.4 and earlier are built without the variable.
if {[info exists ::env(VIEW_RESET_FULL)] && $::env(VIEW_RESET_FULL) eq "1"} {
  set reset_pins [dict create \
    func  {rst_fab_n {checks clk_fab clear 1} rst_pix_n {checks {} clear 1}} \
    shift {rst_fab_n {checks clk_fab clear 1} rst_pix_n {checks {clk_pix clk_fab} clear 1}}]
}

# Function mode holds test_mode low, so the pixel reset reaches the
# outputs through its synchronizer and not through the test bypass.
# Shift mode holds it high, as its constraints do.
set clear_case [dict create func {test_mode 0} shift {test_mode 1}]

set check_types {setup_rising recovery_rising hold_rising removal_rising}

# ====================================================================
# Liberty groups
# ====================================================================

# The model writer puts each pin at four spaces and each of its timing
# groups at six, with the closing brace alone on its line
proc pin_span {lines name} {
  set start [lsearch -exact $lines "    pin(\"$name\") \{"]
  if {$start < 0} {
    error "$::model has no pin $name"
  }
  set end [lsearch -exact -start $start $lines "    \}"]
  if {$end < 0} {
    error "$::model: pin $name has no end"
  }
  return [list $start $end]
}

proc timing_groups {lines start end} {
  set groups {}
  for {set line $start} {$line < $end} {incr line} {
    if {[lindex $lines $line] ne "      timing() \{"} {
      continue
    }
    set close [lsearch -exact -start $line $lines "      \}"]
    if {$close < 0 || $close > $end} {
      error "$::model: timing group at line [expr {$line + 1}] has no end"
    }
    set body [join [lrange $lines $line $close] \n]
    if {![regexp {timing_type : (\w+);} $body -> type]} {
      error "$::model: timing group at line [expr {$line + 1}] has no type"
    }
    set related ""
    regexp {related_pin : "([^"]+)";} $body -> related
    lappend groups [list $line $close $related $type]
    set line $close
  }
  return $groups
}

proc template_index {text name} {
  if {![regexp "lu_table_template\\($name\\) \\{(\[^\}\]*)\\}" $text -> body]} {
    error "$::model has no template $name"
  }
  set variables [regexp -all -inline {variable_\d : (\w+);} $body]
  set indices [regexp -all -inline {index_\d\("([^"]+)"\);} $body]
  return [list [lmap {whole name} $variables {set name}] [lmap {whole values} $indices {split $values ,}]]
}

proc table_row {values} {
  return "\"[join [lmap value $values {format %.5f $value}] ,]\""
}

# ====================================================================
# Clear and preset arcs
# ====================================================================

# Delay from the reset port's falling edge to one output, late or early,
# and the output's edge and transition
proc clear_path {reset output kind} {
  set ends [find_timing_paths -fall_from [get_ports $reset] -to [get_ports $output] -path_delay $kind]
  if {[llength $ends] != 1} {
    error "no $kind path from $reset to $output through its clear arcs"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set edge [expr {[$end end_transition] eq "v" ? "fall" : "rise"}]
  set transition [get_property [get_ports $output] slew_$kind\_$edge]
  return [list $delay $edge $transition]
}

# Both groups of one output on the grids of its own clock arc. The early
# group carries an sdf_cond, as the model writer does for its own arcs.
# The model's loads count the output's own net in the block, which the
# pin's capacitance stands for, so that much less is set on the port.
proc clear_groups {reset output own delay_template slews loads transition_template transition_loads} {
  set groups {}
  foreach kind {min max} {
    set delays {}
    foreach slew $slews {
      set_input_transition $slew [get_ports $reset]
      set row {}
      foreach load $loads {
        set_load [expr {max(0.0, $load - $own)}] [get_ports $output]
        lassign [clear_path $reset $output $kind] delay edge
        lappend row $delay
      }
      lappend delays [table_row $row]
    }
    set_input_transition [lindex $slews 0] [get_ports $reset]
    set transitions {}
    foreach load $transition_loads {
      set_load [expr {max(0.0, $load - $own)}] [get_ports $output]
      lappend transitions [lindex [clear_path $reset $output $kind] 2]
    }
    if {$edge eq "fall"} {
      set type clear
      set sense positive_unate
    } else {
      set type preset
      set sense negative_unate
    }
    lappend groups "      timing() \{" \
                   "        related_pin : \"$reset\";" \
                   "        timing_type : $type;" \
                   "        timing_sense : $sense;"
    if {$kind eq "min"} {
      lappend groups "        sdf_cond : \"1'b1\";"
    }
    lappend groups "        cell_$edge\($delay_template\) \{" \
                   " values([join $delays ",\\\n "]);" \
                   "        \}" \
                   "        $edge\_transition\($transition_template\) \{" \
                   " values([table_row $transitions]);" \
                   "        \}" \
                   "      \}"
    puts [format "%s to %s, %s %s: %s ns (%s ns, %s pF)" $reset $output $type $kind \
            [string trim [lindex [split [lindex $delays 0] ,] 0] {"}] [lindex $slews 0] [lindex $loads 0]]
  }
  set_input_transition 0 [get_ports $reset]
  return $groups
}

# ====================================================================
# Edit of the model
# ====================================================================

set source [open $model r]
set text [read $source]
close $source
set lines [split $text \n]

# The block's own figures, with the port budgets that the model took
dict for {reset role} [dict get $reset_pins $mode] {
  foreach kind {max min} {
    set worst {}
    set counts {}
    foreach end [find_timing_paths -from [get_ports $reset] -path_delay $kind \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set clock [get_name [get_property $end endpoint_clock]]
      set slack [get_property $end slack]
      dict incr counts "$clock [$end check_role]"
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    dict for {clock slack} $worst {
      set roles {}
      dict for {key count} $counts {
        if {[lindex $key 0] eq $clock} {
          lappend roles "[lindex $key 1] $count"
        }
      }
      puts [format "%s %s against %s in the block: worst slack %.4f ns (%s)" $reset $kind $clock $slack [join $roles {, }]]
    }
  }
}

dict for {reset role} [dict get $reset_pins $mode] {
  lassign [pin_span $lines $reset] start end
  set clocks [dict get $role checks]
  set kept {}
  set found {}
  foreach group [timing_groups $lines $start $end] {
    lassign $group first last related type
    if {$type ni {setup_rising hold_rising}} {
      error "$model: $reset has a $type group against $related"
    }
    if {$related in $clocks} {
      set check [dict get $check_types $type]
      lappend found "$related $check"
      set group_lines [lrange $lines $first $last]
      set type_line [lsearch -exact $group_lines "        timing_type : $type;"]
      lappend kept {*}[lreplace $group_lines $type_line $type_line "        timing_type : $check;"]
      puts "$reset $type against $related written as $check"
    } else {
      puts "$reset $type against $related dropped"
    }
  }
  foreach clock $clocks {
    if {"$clock recovery_rising" ni $found || "$clock removal_rising" ni $found} {
      error "$model: $reset has no setup and hold against $clock to write as recovery and removal"
    }
  }

  # Pin attributes, then the kept groups
  set first_group [lsearch -exact -start $start $lines "      timing() \{"]
  if {$first_group < 0 || $first_group > $end} {
    set first_group $end
  }
  set lines [concat [lrange $lines 0 $first_group-1] $kept [lrange $lines $end end]]

  if {![dict get $role clear]} {
    continue
  }

  # The clear arcs are timed in the mode, without derates, as the model
  # holds its other arcs
  lassign [dict get $clear_case $mode] case_port case_value
  set_case_analysis $case_value [get_ports $case_port]
  unset_timing_derate
  set ::sta_preset_clear_arcs_enabled 1

  set outputs {}
  foreach end [find_timing_paths -fall_from [get_ports $reset] -to [all_outputs] -path_delay max \
                 -group_path_count 10000 -endpoint_path_count 1] {
    lappend outputs [get_full_name [get_property $end endpoint]]
  }
  if {![llength $outputs]} {
    error "$reset reaches no output through clear or preset arcs"
  }
  puts "$reset asserts [llength $outputs] outputs asynchronously: [join [lsort $outputs] {, }]"

  foreach output [lsort $outputs] {
    lassign [pin_span $lines $output] start end
    set delay_line [lsearch -regexp -start $start $lines {^        cell_rise\(\w+\) \{$}]
    set transition_line [lsearch -regexp -start $start $lines {^        rise_transition\(\w+\) \{$}]
    if {$delay_line < 0 || $delay_line > $end || $transition_line < 0 || $transition_line > $end} {
      error "$model: output $output has no clock arc whose grid the clear arcs could take"
    }
    regexp {cell_rise\((\w+)\)} [lindex $lines $delay_line] -> delay_template
    regexp {rise_transition\((\w+)\)} [lindex $lines $transition_line] -> transition_template
    if {![regexp {fall_capacitance : ([-\d.e]+);} [join [lrange $lines $start $delay_line] \n] -> own]} {
      error "$model: output $output has no fall capacitance"
    }
    lassign [template_index $text $delay_template] variables indices
    if {$variables ne {input_net_transition total_output_net_capacitance}} {
      error "$model: $delay_template has variables $variables"
    }
    lassign $indices slews loads
    lassign [template_index $text $transition_template] variables indices
    if {$variables ne {total_output_net_capacitance}} {
      error "$model: $transition_template has variables $variables"
    }
    set groups [clear_groups $reset $output $own $delay_template $slews $loads $transition_template [lindex $indices 0]]
    set lines [concat [lrange $lines 0 $end-1] $groups [lrange $lines $end end]]
  }
}

# ====================================================================
# Inputs without arcs
# ====================================================================

# An input has an arc where its pin holds a group or where it is the
# related pin of another pin's group
set related_pins [lsort -unique [regexp -all -inline {related_pin : "[^"]+";} [join $lines \n]]]
set open_inputs {}
foreach input [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  lassign [pin_span $lines $input] start end
  if {![llength [timing_groups $lines $start $end]] && "related_pin : \"$input\";" ni $related_pins} {
    lappend open_inputs $input
  }
}
puts "inputs without arcs in $mode mode: [expr {[llength $open_inputs] ? [join $open_inputs {, }] : {none}}]"

set edited [open $model w]
puts -nonewline $edited [join $lines \n]
close $edited
