# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps wherever the top owns M5, and M6 and M7 straps over the whole die. The
# M6 pitch keeps about 96% of the M6 tracks over the partition band for the pass-through bus. The
# chip's M8 straps land on the M7 straps, so the grid's pins are on M7. With M7 straps every 21.6 um
# the SRAMs' current crossed up to 10.8 um of M6 sideways, two thirds of the drop at the header SRAMs,
# so they are every 10.8 um. They are half as wide as before, because 0.544 um straps at that pitch
# took enough M7 to add 40% to the overflowing gcell edges of global route along the south edge.
set m6_offset 2.0
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen would place the V6 cuts 34 nm apart, under the 45 nm that the rule deck asks for.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Their supply pins are M4 rails across the macro. M5 straps over each macro reach them, kept 2.5 um
# from both side edges so that the signal pins on one of them stay free. At 0.12 um these straps and
# their two-cut vias took a third of the drop at the header SRAMs.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 5.4 -offset 2.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# A partition's grid ends in M5 straps, which are its supply pins. A macro grid with M6 straps of its
# own takes the core grid's M6 off the macro, so the partition grid repeats the core grid's pairs in
# the same places. They feed the pins along their length and keep the bus's tracks the same over
# partitions and channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partition [[$block findInst u_port0] getBBox]
set partition_bottom [expr {[$partition yMin] / double($units)}]
set partition_height [expr {([$partition yMax] - [$partition yMin]) / double($units)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set core_pairs [expr {fmod($core_bottom + $m6_offset - $partition_bottom + 21.6, 21.6)}]

# The IR analysis draws a partition's current from the middle of each of its M5 pins, so two more
# pairs cross there, each net's straps 0.288 and 0.672 um from the middle. pdngen drops without a
# warning a strap that comes within about 0.2 um of the other net's strap from another add_pdn_stripe,
# so the middle pairs must stay clear of the core grid's pairs.
set middle_pairs [expr {$partition_height / 2 - 0.672}]
for {set y $core_pairs} {$y < $partition_height} {set y [expr {$y + 21.6}]} {
  if {$y > $middle_pairs - 1.0 && $y < $middle_pairs + 2.0} {
    error "an M6 pair at [expr {$partition_bottom + $y}] um crowds the pairs at the partition's middle"
  }
}

define_pdn_grid -name partition -voltage_domains CORE -macro -cells cta_port -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset $core_pairs
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 0.96 -offset $middle_pairs \
  -number_of_straps 2
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
