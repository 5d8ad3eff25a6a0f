# ====================================================================
# scan_swap.tcl
# Every flop replaced by a scan flop
# ====================================================================

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# The new flop takes the name and the nets of the old one. Its scan
# enable joins scan_en now, and its scan input is stitched after the
# first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master] && $master ne "sg13g2_sdfrbp_1"} {
    incr remaining
  }
}
puts "Scan swap: $swapped flops replaced by sg13g2_sdfrbp_1, $remaining other flops left"
if {$remaining > 0} {
  utl::error FLW 930 "$remaining flops are of a kind that the swap does not handle"
}

# The swap destroys the flops that the constraints name, and the copy of
# the constraints written after the floorplan would drop every exception
# on them (the crossing bounds among them), so that placement repair
# times the crossings as plain transfers. They are read again on the new
# flops.
read_sdc $::env(CE_SDC_FILE)
