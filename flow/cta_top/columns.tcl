# COLUMN GEOMETRY
# Each port has a column with its partition in the south, the header SRAM and the stacked data banks
# in the north, and the logic channel between them. Lengths are in um from the core's lower left corner
# and are snapped to the grids below. The flow sources its hooks inside a procedure, so these are set
# as globals.
set ::column_count 8
set ::column_pitch 79.056         ;# 183 partition grid steps
set ::column_start 12.312         ;# margin and west pass-through strip
set ::partition_offset 5.616      ;# partition 13 grid steps in, leaving an 11.664 um channel
set ::partition_y 3.24
set ::clock_row 33.75             ;# cta_clock_gen and register slice row between partitions and SRAMs
set ::bank_gap 1.92               ;# between the stacked banks, keeps their M4 rails apart
set ::column_gap 0.5              ;# between one column's banks and the next column's header

# A partition's pins lie on M5 tracks and on the site grid, so it moves in steps of both. An SRAM's pins
# are on M4 and need only the site grid across and the M4 pitch upwards.
set ::partition_step 0.432
set ::site_step 0.054
set ::m4_step 0.048
set ::row_step 0.27

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc core_origin {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower left corner of column n, in die coordinates.
proc column_origin {column} {
  lassign [core_origin] x0 y0
  list [snap [expr {$x0 + $::column_start + $column * $::column_pitch}] $::partition_step] $y0
}

# The column of an SRAM is the first number in its instance name.
proc sram_column {name} {
  if {![regexp {(\d+)} $name -> column]} {
    error "no port number in the SRAM instance $name"
  }
  return $column
}

# The SRAM band starts above the partition band and the cta_clock_gen row.
proc sram_y {} {
  lassign [master_size cta_port] width height
  expr {$::partition_y + $height + $::clock_row}
}
