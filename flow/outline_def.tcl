# ====================================================================
# outline_def.tcl
# Outline, macro places and pins of a routed DEF, read as text
# ====================================================================

# The speed grade keeps release 1.1's outline, macros and pins. These
# procedures read them from that release's routed DEF, so that the
# grade's floorplan, macro and pin steps take them as they are.

proc outline_def_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc outline_def_units {text} {
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    utl::error FLW 940 "no UNITS DISTANCE MICRONS in the outline DEF"
  }
  return $units
}

# Die area and core area in microns, the core as the span of the rows
proc outline_def_areas {path} {
  set text  [outline_def_text $path]
  set units [outline_def_units $text]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx0 dy0 dx1 dy1]} {
    utl::error FLW 941 "no rectangular DIEAREA in $path"
  }
  set x0 ""
  set rows 0
  foreach {- x y count step} [regexp -all -inline -line \
      {^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    set x1 [expr {$x + $count * $step}]
    if {$x0 eq ""} {
      lassign [list $x $y $x1 $y] x0 y0 cx1 y1
    }
    set x0  [expr {min($x0, $x)}]
    set y0  [expr {min($y0, $y)}]
    set cx1 [expr {max($cx1, $x1)}]
    set y1  [expr {max($y1, $y)}]
    incr rows
  }
  if {$rows == 0} {
    utl::error FLW 942 "no CoreSite rows in $path"
  }
  # The top row's height is the site's, 3.78 um
  set row_height [expr {round(3.78 * $units)}]
  set scale [expr {double($units)}]
  return [dict create \
    die  [list [expr {$dx0 / $scale}] [expr {$dy0 / $scale}] [expr {$dx1 / $scale}] [expr {$dy1 / $scale}]] \
    core [list [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$cx1 / $scale}] [expr {($y1 + $row_height) / $scale}]] \
    rows $rows]
}

# Placed blocks: name (as in the netlist) to {x y orientation} in microns
proc outline_def_macros {path masters} {
  set text  [outline_def_text $path]
  set scale [expr {double([outline_def_units $text])}]
  set places {}
  foreach {- name master status x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) (\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        dict set places [string map {\\ ""} $name] [list [expr {$x / $scale}] [expr {$y / $scale}] $orient]
      }
    }
  }
  return $places
}

# Placed cells by instance name: name to {x y orientation} in microns
proc outline_def_cells {path pattern} {
  set text  [outline_def_text $path]
  set scale [expr {double([outline_def_units $text])}]
  set places {}
  foreach {- name master status x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) (\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;} $text] {
    if {[string match $pattern $name]} {
      dict set places $name [list [expr {$x / $scale}] [expr {$y / $scale}] $orient]
    }
  }
  return $places
}

# Clock of each spare flop, from the name of the clock net at its CLK
# pin (the tree's nets carry their root's name)
proc outline_def_spare_clocks {path} {
  set text [outline_def_text $path]
  if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text -> section]} {
    utl::error FLW 945 "no NETS section in $path"
  }
  set clocks {}
  foreach entry [split [string map {"\n    - " "\x01"} "\n$section"] "\x01"] {
    if {![regexp {^(\S+) } $entry -> net] || ![regexp {pin_net_(clk_pix|clk_fab)$} $net -> clock]} {
      continue
    }
    foreach {- flop} [regexp -all -inline {\( (spare_\d+_flop_\d+) CLK \)} $entry] {
      dict set clocks $flop $clock
    }
  }
  return $clocks
}

# Signal pins: name to {layer x y width height} in microns, with the
# location at the shape's centre
proc outline_def_pins {path} {
  set text  [outline_def_text $path]
  set scale [expr {double([outline_def_units $text])}]
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    utl::error FLW 943 "no PINS section in $path"
  }
  set pins {}
  foreach entry [lrange [split [string map {"\n    - " "\x01"} "\n$section"] "\x01"] 1 end] {
    if {[string match "* + USE POWER*" $entry] || [string match "* + USE GROUND*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) } $entry -> name]} {
      utl::error FLW 944 "unreadable pin entry in $path: $entry"
    }
    set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
    if {[llength $layers] != 6 || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $entry -> px py]} {
      utl::error FLW 945 "pin $name is not one shape placed in orientation N"
    }
    lassign $layers - layer lx0 ly0 lx1 ly1
    dict set pins [string map {\\ ""} $name] [list $layer \
      [expr {($px + ($lx0 + $lx1) / 2.0) / $scale}] [expr {($py + ($ly0 + $ly1) / 2.0) / $scale}] \
      [expr {($lx1 - $lx0) / $scale}] [expr {($ly1 - $ly0) / $scale}]]
  }
  return $pins
}
