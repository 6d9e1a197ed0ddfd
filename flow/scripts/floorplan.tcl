# The flow's floorplan repair reads no dont-use list of its own, and would make flops LVT.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname $::env(DESIGN_CONFIG)] plan.tcl]
source [file join [file dirname [info script]] pins.tcl]

# UTILIZATION OF THE OUTLINE
# The outline is sized for the level's utilization once the plain flops have become scan flops.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN(x\d+)_(ASAP7_\w+)$} [$master getName] -> edge drive kit]} {
    set scan_master [$db findMaster SDF${edge}${drive}_${kit}]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * double([$scan_master getHeight]) / $units / $units - $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $scan_area) / $core_area}]
utl::info FLW 904 [format "Core %.1f um2, cells %.1f um2, scan flops add %.1f um2: %.1f%% utilization." \
  $core_area $cell_area $scan_area $utilization]
if {abs($utilization - $target_utilization) > 3.0} {
  utl::warn FLW 905 "Utilization is off the $target_utilization% that the outline was derived for."
}
