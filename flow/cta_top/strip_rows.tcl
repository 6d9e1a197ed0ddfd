source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# STRIP UNDER THE PARTITIONS
# The tap cell step cut the rows under each partition with its halo. Four rows along the south edge
# are put back under each partition for its input port buffers, which post_global_place.tcl places by
# their ports, with tap cells at their ends and every 25 um as in the other rows. A soft placement
# blockage keeps global placement out of them; the placement check refuses fixed cells under a hard one.
set strip_rows 4
set strip_top [expr {[$core yMin] + round($strip_rows * $::row_step * $dbu)}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set model_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$core yMin] && [$box yMax] <= $strip_top && ![dict exists $model_rows [$box yMin]]} {
    dict set model_rows [$box yMin] $row
  }
}
if {[dict size $model_rows] != $strip_rows} {
  error "found [dict size $model_rows] rows along the south edge, not $strip_rows"
}

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cta_port"} continue
  set box [$inst getBBox]
  dict for {y row} $model_rows {
    set site [$row getSite]
    set site_width [$site getWidth]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
    odb::dbRow_create $block "STRIP_[$inst getName]_$y" $site [$box xMin] $y [$row getOrient] HORIZONTAL \
      $sites $site_width
    set last [expr {[$box xMax] - [$tap getWidth]}]
    set spacing [expr {round(25.0 * $dbu / $site_width) * $site_width}]
    set places {}
    for {set x [$box xMin]} {$x < $last} {incr x $spacing} {
      lappend places $x
    }
    foreach x [concat $places $last] {
      set cell [odb::dbInst_create $block $tap "STRIP_TAP_$taps"]
      $cell setOrient [$row getOrient]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr taps
    }
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] $strip_top]
  $blockage setSoft
}
utl::info FLW 932 "$strip_rows rows put back under each partition for its port buffers, with $taps tap cells."
