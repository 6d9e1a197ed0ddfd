# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps wherever the top owns M5, and M6 and M7 straps over the whole die. The
# M6 pitch keeps about 96% of the M6 tracks over the partition band for the pass-through bus. The
# chip's M8 straps land on the M7 straps, so the grid's pins are on M7. The M5 straps feed the top's
# own cells through the rails: at 0.12 um every 10.8 um the top's first sign-off run dropped 3.5% on
# VDD and 3.7% on VSS (limit 2%), worst in the row between partitions and SRAMs; they are now 0.216 um
# every 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen would place the V6 cuts 34 nm apart, under the 45 nm that the rule deck asks for.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# Their supply pins are M4 rails across the macro. M5 straps over each macro reach them, kept 2.5 um
# from both side edges so that the signal pins on one of them stay free.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# A partition's grid ends in M5 straps, which are its supply pins. The top's M6 straps cross them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cta_port -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M5 M6}
