# ====================================================================
# timing_classes.tcl
# Worst endpoints by class, one mode and corner
# ====================================================================

foreach name {TIMING_OUT TIMING_MODE TIMING_CORNER TIMING_CHECK TIMING_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_classes: $name is not set"
  }
}
set out    [file normalize $::env(TIMING_OUT)]
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set check  $::env(TIMING_CHECK)
if {$check ni {setup hold}} {
  error "timing_classes: TIMING_CHECK is $check, not setup or hold"
}

# ====================================================================
# Files of the sign-off session
# ====================================================================

# The sign-off session script names the layout, Liberty files, SPEF and
# constraints of its mode and corner. Its set lines hold only literal
# lists, so they are evaluated in a safe interpreter.
set session_script $out/timing/$mode/$corner/sta.tcl
if {![file readable $session_script]} {
  error "timing_classes: $session_script is missing"
}
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $session_script]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $channel
foreach name {odb libs spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    error "timing_classes: $session_script sets no ::so::$name"
  }
  set session($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

set missing {}
foreach file [concat $session(odb) $session(libs) $session(spef) $session(sdc)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$session(spef) eq "" || [llength $session(libs)] == 0 || [llength $session(sdc)] == 0} {
  error "timing_classes: $session_script names no SPEF, Liberty or SDC"
}
if {[llength $missing]} {
  error "timing_classes: missing [join $missing {, }]"
}

# ====================================================================
# Design and constraints
# ====================================================================

suppress_message STA 1212
foreach lib $session(libs) {
  read_liberty $lib
}
read_db $session(odb)

# The port budgets count from the mean clock arrival, which needs the
# parasitics, and a set_load after the first SPEF is timed wrongly until
# the SPEF is read again. The SPEF is therefore read before and after
# the constraints.
read_spef $session(spef)

set ::clock_tree_built 1
dict for {name value} $session(vars) {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $session(root)
foreach file $session(sdc) {
  source $file
}
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $session(spef)

set worst_setup [worst_slack -max]
set worst_hold  [worst_slack -min]
puts [format "timing_classes: %s %s worst setup %.6f ns, worst hold %.6f ns" \
  $mode $corner $worst_setup $worst_hold]

# ====================================================================
# Classes
# ====================================================================

# Each row gives the key, the title, and the mode:check pairs in which
# the class must match at least one endpoint.
set classes {
  segment_read   {Segment SRAM read}            {*:setup *:hold}
  map_read       {Region map SRAM read}         {*:setup *:hold}
  fifo_read      {Candidate FIFO SRAM read}     {*:setup *:hold}
  sram_inputs    {SRAM inputs}                  {*:setup *:hold}
  banks          {Interpolator banks}           {*:setup *:hold}
  sorters        {Sorters}                      {*:setup *:hold}
  compare        {Compare and packer}           {*:setup *:hold}
  fabric         {Fabric side}                  {*:setup *:hold}
  crossings      {Crossing bounds}              {*:setup}
  resets         {Reset recovery and removal}   {*:setup *:hold}
  pix_in_inputs  {pix_in_* inputs}              {*:setup *:hold}
  pix_in_outputs {pix_in_* outputs}             {*:setup *:hold}
  cand_inputs    {cand_* inputs}                {*:setup *:hold}
  cand_outputs   {cand_* outputs}               {*:setup *:hold}
  ahb_inputs     {h* inputs}                    {*:setup *:hold}
  ahb_outputs    {h* outputs}                   {*:setup *:hold}
  run_inputs     {run_* inputs}                 {*:setup *:hold}
  run_outputs    {run_* outputs}                {*:setup *:hold}
  scan_shift     {Scan shift}                   {shift:*}
  scan_enable    {Scan enable}                  {shift:*}
  other          {Other}                        {}
}
# The low-power respin times its clock gates' enables as a class of
# their own (TIMING_GATE_CLASS=1)
set gate_class [expr {[info exists ::env(TIMING_GATE_CLASS)] && $::env(TIMING_GATE_CLASS)}]
if {$gate_class} {
  set classes [linsert $classes end-3 clock_gates {Clock gate enables} {func:setup func:hold}]
}
set titles {}
foreach {key title required} $classes {
  dict set titles $key $title
}

# Port groups
set port_groups {
  pix_in pix_in_*
  cand   cand_*
  ahb    h*
  run    run_*
}

# The database escapes the brackets in instance names, the timer not
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$instance getName]] 1
  }
}

proc instance_name {pin_name} {
  regsub {/[^/]+$} $pin_name {} instance
  return $instance
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

# The first rule that a path matches names its class, so scan and port
# paths are taken out before the rules by instance.
proc classify {path_end} {
  set start       [get_property $path_end startpoint]
  set end         [$path_end pin]
  set start_name  [get_full_name $start]
  set end_name    [get_full_name $end]
  set start_port  [$start is_top_level_port]
  set end_port    [$end is_top_level_port]
  set launch      [clock_name [get_property $path_end startpoint_clock]]
  set capture     [clock_name [$path_end target_clk]]
  set start_owner [expr {$start_port ? "" : [instance_name $start_name]}]
  set end_owner   [expr {$end_port ? "" : [instance_name $end_name]}]

  # SCD is the scan data input of the kit's scan flop
  if {($start_port && [string match scan_in* $start_name])
      || ($end_port && [string match scan_out* $end_name])
      || (!$end_port && [string match */SCD $end_name])} {
    return scan_shift
  }
  if {$start_port && $start_name in {scan_en test_mode}} {
    return scan_enable
  }

  foreach {group pattern} $::port_groups {
    if {$start_port && [string match $pattern $start_name]} {
      return ${group}_inputs
    }
    if {$end_port && [string match $pattern $end_name]} {
      return ${group}_outputs
    }
  }

  if {$::gate_class && !$end_port && [string match */GATE $end_name]
      && [string match sg13g2_*lgcp* [get_property [get_cells $end_owner] ref_name]]} {
    return clock_gates
  }

  if {[$path_end is_path_delay] && $launch ne $capture} {
    return crossings
  }
  if {[$path_end check_role] in {recovery removal}} {
    return resets
  }

  if {[dict exists $::macros $start_owner]} {
    if {[regexp {^g_segment\[\d+\]\.u_segment\.} $start_owner]} {
      return segment_read
    }
    if {[regexp {^u_region_map\.} $start_owner]} {
      return map_read
    }
    if {[regexp {^u_candidate_fifo\.} $start_owner]} {
      return fifo_read
    }
  }
  if {[dict exists $::macros $end_owner]} {
    return sram_inputs
  }

  if {!$start_port && $launch eq "clk_fab" && $capture eq "clk_fab"} {
    return fabric
  }
  if {[regexp {^g_bank\[\d+\]\.} $end_owner]} {
    return banks
  }
  if {[regexp {^g_sorter\[\d+\]\.} $end_owner]} {
    return sorters
  }
  if {[regexp {^u_(defect_compare|candidate_packer)\.} $end_owner]} {
    return compare
  }
  return other
}

# ====================================================================
# Path parts
# ====================================================================

proc path_text {path_end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_digits 6
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  return [sta::redirect_string_end]
}

# Splits the timer's expanded report of one path into its parts. A pin
# whose instance is that of the pin before it ends a cell arc, any
# other pin ends a wire. Every line must be understood, and the parts
# must add up to the arrival, required time and slack.
proc path_parts {path_end} {
  set start      [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set owner      [expr {[$start is_top_level_port] ? "" : [instance_name $start_name]}]
  set number     {-?\d+\.\d+}

  set parts [dict create launch_edge 0.0 launch 0.0 start 0.0 cell 0.0 net 0.0 cells 0 \
    capture_edge 0.0 capture 0.0 uncertainty 0.0 crpr 0.0 margin 0.0 margin_kind "" \
    arrival "" required "" slack ""]
  if {[dict exists $::macros $owner]} {
    dict set parts start_kind SRAM
  } elseif {$owner eq ""} {
    dict set parts start_kind input
  } else {
    dict set parts start_kind register
  }

  set section header
  set state clock
  set previous ""
  foreach line [split [path_text $path_end] "\n"] {
    set text [string trim $line]
    if {$section eq "header"} {
      if {[string match {Delay*Time*Description} $text]} {
        set section launch
      } elseif {$text ne "" && ![regexp {^(Startpoint:|Endpoint:|Path Group:|Path Type:|\()} $text]} {
        error "timing_classes: cannot parse '$text'"
      }
      continue
    }
    if {$text eq "" || [regexp {^-+$} $text]} {
      continue
    }

    # Totals
    if {[regexp "^($number)\\s+data arrival time\$" $text -> time]} {
      if {$section eq "launch"} {
        dict set parts arrival $time
        set section capture
      }
      continue
    }
    if {[regexp "^($number)\\s+data required time\$" $text -> time]} {
      if {$section eq "capture"} {
        dict set parts required $time
        set section slack
      }
      continue
    }
    if {[regexp "^($number)\\s+slack \\((MET|VIOLATED)\\)\$" $text -> time]} {
      dict set parts slack $time
      set section done
      continue
    }
    if {$section in {slack done}} {
      error "timing_classes: cannot parse '$text'"
    }

    # Pins
    if {[regexp "^($number)\\s+($number)\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)\$" $text -> delay time pin cell]} {
      set instance [expr {$cell in {in out} ? "" : [instance_name $pin]}]
      if {$section eq "capture"} {
        dict set parts capture [expr {[dict get $parts capture] + $delay}]
        continue
      }
      switch $state {
        clock {
          dict set parts launch [expr {[dict get $parts launch] + $delay}]
          if {$owner ne "" && $instance eq $owner} {
            set state start
          }
        }
        start {
          if {$instance ne $owner} {
            error "timing_classes: $pin does not follow the clock pin of $owner"
          }
          dict set parts start [expr {[dict get $parts start] + $delay}]
          set previous $instance
          set state data
        }
        port {
          if {$cell ne "in"} {
            error "timing_classes: input external delay not followed by its port at '$text'"
          }
          dict set parts start [expr {[dict get $parts start] + $delay}]
          set previous ""
          set state data
        }
        data {
          if {$instance ne "" && $instance eq $previous} {
            dict set parts cell [expr {[dict get $parts cell] + $delay}]
            dict incr parts cells
          } else {
            dict set parts net [expr {[dict get $parts net] + $delay}]
          }
          set previous $instance
        }
      }
      continue
    }

    # Labelled lines
    if {![regexp "^($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(.+)\$" $text -> delay time label]} {
      error "timing_classes: cannot parse '$text'"
    }
    if {$section eq "launch"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $label]} {
        dict set parts launch_edge $delay
      } elseif {[regexp {^clock (source latency|network delay \((ideal|propagated)\))$} $label]} {
        dict set parts launch [expr {[dict get $parts launch] + $delay}]
      } elseif {$label eq "input external delay" && $state eq "clock" && $owner eq ""} {
        dict set parts start $delay
        set state port
      } else {
        error "timing_classes: cannot parse '$text'"
      }
      continue
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$|^(max|min)_delay$} $label]} {
      dict set parts capture_edge $delay
    } elseif {[regexp {^clock (source latency|network delay \((ideal|propagated)\))$} $label]} {
      dict set parts capture [expr {[dict get $parts capture] + $delay}]
    } elseif {$label eq "clock uncertainty"} {
      dict set parts uncertainty [expr {[dict get $parts uncertainty] + $delay}]
    } elseif {$label eq "clock reconvergence pessimism"} {
      dict set parts crpr [expr {[dict get $parts crpr] + $delay}]
    } elseif {[regexp {^(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|output external delay)$} $label]} {
      dict set parts margin [expr {[dict get $parts margin] + $delay}]
      dict set parts margin_kind [lindex [regexp -inline {setup|hold|recovery|removal|output} $label] 0]
      if {[string match clock* $label]} {
        dict set parts margin_kind gating
      }
    } else {
      error "timing_classes: cannot parse '$text'"
    }
  }

  if {$section ne "done" || $state ne "data"} {
    error "timing_classes: incomplete report of the path to [get_full_name [$path_end pin]]"
  }

  # Sums against the timer's own totals
  set arrival  [expr {[dict get $parts launch_edge] + [dict get $parts launch] + [dict get $parts start] \
                      + [dict get $parts cell] + [dict get $parts net]}]
  set required [expr {[dict get $parts capture_edge] + [dict get $parts capture] + [dict get $parts uncertainty] \
                      + [dict get $parts crpr] + [dict get $parts margin]}]
  set slack    [expr {$::check eq "setup" ? $required - $arrival : $arrival - $required}]
  set tolerance 0.001
  foreach {name sum} [list arrival $arrival required $required slack $slack] {
    if {abs($sum - [dict get $parts $name]) > $tolerance} {
      error "timing_classes: parts of the path to [get_full_name [$path_end pin]] give $name $sum, the timer [dict get $parts $name]"
    }
  }
  set timer_slack [expr {[$path_end slack] * 1e9}]
  if {abs($timer_slack - [dict get $parts slack]) > $tolerance} {
    error "timing_classes: report slack [dict get $parts slack] differs from $timer_slack"
  }
  return $parts
}

proc class_row {key title count path_end} {
  set parts [path_parts $path_end]
  set row [list class $key $title $count [get_full_name [$path_end pin]] \
    [get_full_name [get_property $path_end startpoint]] [format %.4f [dict get $parts slack]] \
    [format %.4f [expr {[dict get $parts capture_edge] - [dict get $parts launch_edge]}]]]
  lappend row [format %.4f [dict get $parts launch]] [dict get $parts start_kind] [format %.4f [dict get $parts start]]
  lappend row [format %.4f [dict get $parts cell]] [format %.4f [dict get $parts net]] [dict get $parts cells]
  lappend row [format %.4f [dict get $parts capture]] [dict get $parts margin_kind] [format %.4f [dict get $parts margin]]
  lappend row [format %.4f [dict get $parts uncertainty]] [format %.4f [dict get $parts crpr]]
  return $row
}

# ====================================================================
# Endpoints by class
# ====================================================================

set side [dict get {setup max hold min} $check]
set path_ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
set endpoints {}
set members   {}
set ranked    {}
foreach path_end $path_ends {
  set key [classify $path_end]
  set end_name [get_full_name [$path_end pin]]
  set slack [$path_end slack]
  dict set endpoints $end_name 1
  dict set members $key $end_name 1
  if {![info exists worst($key)] || $slack < [$worst($key) slack]} {
    set worst($key) $path_end
  }
  lappend ranked [list $slack $end_name [get_full_name [get_property $path_end startpoint]] $key]
}
puts "timing_classes: [llength $path_ends] path ends at [dict size $endpoints] endpoints"

set worst_found [lindex [lsort -real -index 0 $ranked] 0 0]
set worst_timer [expr {$check eq "setup" ? $worst_setup : $worst_hold}]
if {$worst_found eq "" || abs($worst_found * 1e9 - $worst_timer) > 0.0005} {
  error "timing_classes: worst of the classified path ends ($worst_found s) is not the worst $check slack $worst_timer ns"
}

# Path ends are owned by the search, and the next search frees them,
# so every row is read out before the next find_timing_paths.
foreach {key title required} $classes {
  if {[info exists worst($key)]} {
    set rows($key) [class_row $key $title [dict size [dict get $members $key]] $worst($key)]
  }
}

set worst_rows {}
set listed {}
set rank 0
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack end_name start_name key
  if {[dict exists $listed $end_name]} {
    continue
  }
  dict set listed $end_name 1
  lappend worst_rows [list worst [incr rank] $end_name $start_name [format %.4f [expr {$slack * 1e9}]] \
    [dict get $titles $key]]
  if {$rank == 3} {
    break
  }
}

# ====================================================================
# Classes by start point
# ====================================================================

# An endpoint is classified by its worst path alone, which can hide a
# path from an SRAM or an input port into it. Those classes are searched
# again from their start points, and the worse path is kept.
set segment_macros {}
set map_macros     {}
set fifo_macros    {}
foreach name [dict keys $macros] {
  set instance [sta::find_instance $name]
  if {[regexp {^g_segment\[\d+\]\.u_segment\.} $name]} {
    lappend segment_macros $instance
  } elseif {[regexp {^u_region_map\.} $name]} {
    lappend map_macros $instance
  } elseif {[regexp {^u_candidate_fifo\.} $name]} {
    lappend fifo_macros $instance
  }
}
set starts [dict create \
  segment_read $segment_macros \
  map_read     $map_macros \
  fifo_read    $fifo_macros]
foreach {group pattern} $port_groups {
  set ports {}
  foreach port [all_inputs] {
    if {[string match $pattern [get_full_name $port]]} {
      lappend ports $port
    }
  }
  dict set starts ${group}_inputs $ports
}

dict for {key objects} $starts {
  if {[llength $objects] == 0} {
    error "timing_classes: no start point of class $key in the design"
  }
  set found [sta::find_timing_paths -from $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set best ""
  foreach path_end $found {
    if {[classify $path_end] eq $key && ($best eq "" || [$path_end slack] < [$best slack])} {
      set best $path_end
    }
  }
  if {$best eq ""} {
    continue
  }
  set slack [format %.4f [expr {[$best slack] * 1e9}]]
  if {![info exists rows($key)] || $slack < [lindex $rows($key) 6]} {
    set count [expr {[dict exists $members $key] ? [dict size [dict get $members $key]] : 0}]
    set rows($key) [class_row $key [dict get $titles $key] $count $best]
  }
}

# ====================================================================
# Table
# ====================================================================

set lines {}
lappend lines [join [list session $mode $corner $check [format %.6f $worst_setup] [format %.6f $worst_hold] \
  [dict size $endpoints]] "\t"]
set unmatched {}
foreach {key title required} $classes {
  if {[info exists rows($key)]} {
    lappend lines [join $rows($key) "\t"]
    continue
  }
  lappend lines [join [list none $key $title] "\t"]
  foreach pattern $required {
    if {[string match $pattern $mode:$check]} {
      lappend unmatched $title
    }
  }
}
foreach row $worst_rows {
  lappend lines [join $row "\t"]
}
lappend lines end

if {[llength $unmatched]} {
  error "timing_classes: no $check path in $mode at $corner for [join $unmatched {, }]"
}

set channel [open $::env(TIMING_TABLE) w]
puts $channel [join $lines "\n"]
close $channel
puts "timing_classes: wrote $::env(TIMING_TABLE)"
