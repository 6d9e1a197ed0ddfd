source [file dirname [info script]]/columns.tcl

set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$::block getDieArea]
set ::die_width [expr {double([$die xMax]) / $::dbu}]
set ::die_height [expr {double([$die yMax]) / $::dbu}]
lassign [core_origin] core_x core_y
lassign [master_size cta_port] partition_width partition_height

# TRACKS
# layer {offset pitch pin_size} of the pin layers, as the platform's tracks lie
set ::tracks {
  M5 {0.012 0.048 {0.024 0.240}}
  M6 {0.016 0.064 {0.240 0.032}}
}

proc on_track {layer value} {
  lassign [dict get $::tracks $layer] offset pitch
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc pin_at {port layer x y} {
  set size [lindex [dict get $::tracks $layer] 2]
  if {$layer eq "M5"} {
    set x [on_track $layer $x]
  } else {
    set y [on_track $layer $y]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spreads ports evenly along an edge segment, in the order given.
proc spread {ports layer side from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      north { pin_at $port $layer $along $::die_height }
      south { pin_at $port $layer $along 0.0 }
      west  { pin_at $port $layer 0.0 $along }
      east  { pin_at $port $layer $::die_width $along }
    }
    incr index
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# The centre across the edge of the partition pin that a top port's net reaches, in die coordinates.
proc partition_pin_x {port column} {
  lassign [column_origin $column] x0
  set partition_x [snap [expr {$x0 + $::partition_offset}] $::partition_step]
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "u_port$column"} continue
    set box [[$iterm getMTerm] getBBox]
    return [expr {$partition_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  }
  error "$port does not reach u_port$column"
}

# SOUTH: PHY, CREDITS AND PARTITION TEST PINS
# Each port sits straight under the partition pin that it feeds, on the same M5 track.
for {set column 0} {$column < $::column_count} {incr column} {
  set ports [port_names "phy_p${column}_* crd_p${column}_* clk_rx$column rst_rx${column}_n scan_in\[$column\]"]
  foreach port $ports {
    pin_at $port M5 [partition_pin_x $port $column] 0.0
  }
}

# SOUTH: CLOCK, RESET, TEST AND SCAN
# clk_core enters at the middle of the south edge, in the channel between partitions 3 and 4, with the
# block reset and test controls beside it. The top's own chains and every chain output use the channel
# east of their column's partition.
set middle [expr {$::die_width / 2}]
pin_at clk_core M5 $middle 0.0
spread {rst_n test_mode} M5 south [expr {$middle - 2.0}] [expr {$middle - 0.5}]
spread {scan_en} M5 south [expr {$middle + 0.5}] [expr {$middle + 2.0}]

for {set column 0} {$column < $::column_count} {incr column} {
  lassign [column_origin $column] x0
  set channel [expr {$x0 + $::partition_offset + $partition_width}]
  set chain [expr {$column + $::column_count}]
  spread [list "scan_out\[$column\]" "scan_in\[$chain\]" "scan_out\[$chain\]"] M5 south \
    [expr {$channel + 1.0}] [expr {$channel + 4.0}]
}

# NORTH: FABRIC WORDS
# Each port's words leave above their own column.
for {set column 0} {$column < $::column_count} {incr column} {
  lassign [column_origin $column] x0
  set ports [concat \
    [port_names "fab_p${column}_valid fab_p${column}_ready"] \
    [port_names "fab_p${column}_desc*"] \
    [port_names "fab_p${column}_data*"]]
  spread $ports M5 north [expr {$x0 + 0.5}] [expr {$x0 + $::column_pitch - 0.5}]
}

# WEST AND EAST: PASS-THROUGH BUS
# The bus crosses the die on M6 over the partition band, so its pins lie on M6 and span the height
# of that band.
set band_bottom [expr {$core_y + $::partition_y}]
set band_top [expr {$band_bottom + $partition_height}]
spread [port_names pt_in*] M6 west $band_bottom $band_top
spread [port_names pt_out*] M6 east $band_bottom $band_top

# WEST: REGISTERS AND DIVIDER PHASE
set sram_bottom [expr {$core_y + [sram_y]}]
spread [concat [port_names s_axi_*] [port_names phase_*]] M6 west $sram_bottom [expr {$sram_bottom + 120.0}]
