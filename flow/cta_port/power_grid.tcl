# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M4 STRAP PLACE
# M4 straps run on single tracks midway between two rails. A wider M4 strap takes the wide-metal
# spacing and cuts the via stacks from the rails beside it up to M5. The pitch of 2.16 um is a whole
# number of rows (0.27 um) and of M4 tracks (0.048 um), so every strap keeps that place.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin count track_step
set track_origin [expr {$track_origin / double($units)}]
set track_step [expr {$track_step / double($units)}]
set m4_width 0.024
set best 1.0
for {set row 8} {$row < 16} {incr row} {
  set middle [expr {$core_bottom + ($row + 0.5) * $row_height}]
  set track [expr {$track_origin + round(($middle - $track_origin) / $track_step) * $track_step}]
  if {abs($track - $middle) < $best} {
    set best [expr {abs($track - $middle)}]
    set m4_offset [format %.3f [expr {$track - $m4_width / 2 - $core_bottom}]]
  }
}

# CORE GRID
# M1 rails under the rows with M2 rails over them, M4 and M5 straps, and the M5 straps as the supply
# pins, where the top drops its vias from M6. M6 and up stay free for the top. The rails reach the M5
# straps only, so the strap pitch sets the drop: at 10.8 um the partition alone dropped 4.0% on VDD,
# against the 1% limit. The M2 rails run the whole row, so every V1 between the rails has M2 beyond
# its ends: stacks from M1 straight to M5 left bare V1 cuts whose corners came within 30 nm of the
# router's own V1 cuts (rule V1.S.3).
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M4 -width $m4_width -spacing [expr {2.16 - $m4_width}] -pitch 4.32 -offset $m4_offset
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 2.376 -pitch 5.376 -offset 1.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
