source [file dirname [info script]]/columns.tcl

set block [ord::get_db_block]
lassign [master_size fakeram7_256x256] bank_width bank_height

# PARTITIONS
for {set column 0} {$column < $::column_count} {incr column} {
  lassign [column_origin $column] x0 y0
  set x [snap [expr {$x0 + $::partition_offset}] $::partition_step]
  set y [snap [expr {$y0 + $::partition_y}] $::row_step]
  place_macro -macro_name u_port$column -location [list $x $y] -orientation R0
}

# SRAMS
# Every SRAM pin is on its west edge in R0. The header is mirrored so that its pins face east into the
# channel, and the banks keep R0 so that theirs face west into it.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeram7_256x256}} continue
  set name [$inst getName]
  lassign [column_origin [sram_column $name]] x0 y0
  set y [snap [expr {$y0 + [sram_y]}] $::m4_step]
  if {$master eq "fakeram_256x64"} {
    place_macro -macro_name $name -location [list [snap $x0 $::site_step] $y] -orientation MY
    continue
  }
  set x [snap [expr {$x0 + $::column_pitch - $::column_gap - $bank_width}] $::site_step]
  if {[regexp {bank1} $name]} {
    set y [snap [expr {$y + $bank_height + $::bank_gap}] $::m4_step]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
