source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_height [lindex [master_size cta_port] 1]

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Holds the cells whose names match the pattern inside the box, which other cells may share.
proc hold_in_region {name box pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 931 "$count cells matching $pattern held in $name."
}

# PASS-THROUGH STRIPS
# The first stage of the bus is held in the strip along the west edge and the second in the strip
# along the east edge, each as tall as the partition band, so that the bus crosses the die once,
# register to register.
set band_top [expr {[$core yMin] + [dbu [expr {$::partition_y + $partition_height}]]}]
set west_end [dbu [expr {[lindex [column_origin 0] 0] - 1.0}]]
set east_start [dbu [expr {[lindex [column_origin $::column_count] 0] + 1.0}]]
hold_in_region west_strip [list [$core xMin] [$core yMin] $west_end $band_top] u_pass_through.west_stage*
hold_in_region east_strip [list $east_start [$core yMin] [$core xMax] $band_top] u_pass_through.east_stage*

# CLOCK GENERATOR ROW
# The dividers sit at the middle of the die, between the partition band and the SRAM band, so that
# the divided clocks and the block resets spread evenly to all eight columns.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_bottom [expr {$band_top + [dbu 2.0]}]
set row_top [expr {[$core yMin] + [dbu [expr {[sram_y] - 2.0}]]}]
hold_in_region clock_row [list [expr {$middle - [dbu 20.0]}] $row_bottom [expr {$middle + [dbu 20.0]}] $row_top] \
  u_clock_gen.*

# REGISTER SLICES
# Each port's register slice holds its cfg_* launch and sts_* capture registers, which meet the
# partition's north pins within the core cycle. It is held in the row between the partition band and
# the SRAM band, over its own column, so that these wires stay within the column; the AXI side has the
# half-rate cycle to cross the die. Regions may not overlap, so the two middle columns stop 1 um short
# of the clock generator's.
set clock_west [expr {$middle - [dbu 21.0]}]
set clock_east [expr {$middle + [dbu 21.0]}]
for {set column 0} {$column < $::column_count} {incr column} {
  set x_start [dbu [lindex [column_origin $column] 0]]
  set x_end [expr {$x_start + [dbu $::column_pitch]}]
  if {$x_start < $clock_east && $x_end > $clock_west} {
    if {$x_start < $clock_west} {
      set x_end $clock_west
    } else {
      set x_start $clock_east
    }
  }
  hold_in_region slice_$column [list $x_start $row_bottom $x_end $row_top] \
    [format {u_regs.gen_slice\\\[%d\\\].*} $column]
}
