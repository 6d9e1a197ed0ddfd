source [file join [file dirname [info script]] registers.tcl]

# SWAP
# Every plain flop but the exempt ones becomes the mux-D scan flop of the same drive and edge. Its
# scan input takes the flop's own data net until the chains are stitched by location after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set exempt [scan_exemptions $block [register_clocks]]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFF([HL])QN(x\d+)_(ASAP7_\w+)$} $cell -> edge drive kit] || [dict exists $exempt $name]} continue
  set scan_cell SDF${edge}${drive}_${kit}
  set scan_master [$db findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "$name ($cell) has no scan twin $scan_cell."
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets D]
  dict incr swapped "$cell to $scan_cell"
}

# REPORT
dict for {change count} $swapped {
  utl::info FLW 922 "$count $change"
}
set reasons {}
dict for {name reason} $exempt {
  dict lappend reasons $reason $name
}
dict for {reason names} $reasons {
  set listed [lrange [lsort $names] 0 5]
  utl::info FLW 923 "[llength $names] left plain, $reason: $listed[expr {[llength $names] > 6 ? " ..." : ""}]"
}
