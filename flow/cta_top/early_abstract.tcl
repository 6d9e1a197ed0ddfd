set output [lindex $argv 0]
file mkdir $output
set root [file normalize [file join [file dirname [info script]] .. ..]]

# SIZE AND GRID
# Width is a whole number of placement sites and of M5 tracks, height a whole number of rows. The
# planned outline is the default height.
set width 67.392
set height [expr {[llength $argv] > 1 ? [lindex $argv 1] : 123.120}]
set m5_pitch 0.048
set m5_offset 0.012
set pin_width 0.024
set pin_depth 0.480
set strap_width 0.288
set strap_pitch 10.8

# PORTS
# Name, direction, width, clock and kind of each port, west to east along each edge, from the
# partition's RTL and pin plan.
source [file join $root flow cta_port plan.tcl]
set file [open [file join $root rtl cta_port.sv]]
set rtl [read $file]
close $file
set declared {}
foreach {all direction msb name} [regexp -all -inline {(input|output)\s+logic\s+(?:\[(\d+):0\]\s+)?(\w+)} $rtl] {
  dict set declared $name [list $direction [expr {$msb eq "" ? 1 : $msb + 1}]]
}

# Both resets are combined ahead of the reset synchronizers of both clocks. Their checks are setup and
# hold at the pin, as the placed partition's own views give them.
proc port_kind {name} {
  switch -glob $name {
    clk_*     { return {{} clock} }
    rst_*     { return {{clk_core clk_rx} async} }
    test_mode { return {{} static} }
    phy_*     { return {clk_rx data} }
    default   { return {clk_core data} }
  }
}

foreach edge {south north} {
  set $edge {}
  foreach name [dict get $pin_edges $edge] {
    lassign [dict get $declared $name] direction count
    lappend $edge $name $direction $count {*}[port_kind $name]
  }
}

proc bits {name count} {
  if {$count == 1} { return [list $name] }
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

proc edge_pins {ports} {
  set names {}
  foreach {name direction count clock kind} $ports { lappend names {*}[bits $name $count] }
  return $names
}

# LEF
set lef [open $output/cta_port.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO cta_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN cta_port 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"

set directions {}
foreach {name direction count clock kind} [concat $south $north] { dict set directions $name $direction }

# Pins are spread evenly along each edge, every one on an M5 track.
foreach {side ports} [list south $south north $north] {
  set names [edge_pins $ports]
  set tracks [expr {int(($width - 2.0) / $m5_pitch)}]
  set step [expr {$tracks / [llength $names]}]
  set first [expr {int(1.0 / $m5_pitch) + ($tracks - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach pin $names {
    set x [expr {$m5_offset + ($first + $index * $step) * $m5_pitch}]
    set y0 [expr {$side eq "south" ? 0.0 : $height - $pin_depth}]
    regsub {\[.*} $pin {} base
    set use [expr {$base in {clk_core clk_rx} ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $pin\n    DIRECTION [string toupper [dict get $directions $base]] ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER M5 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $pin_width / 2}] $y0 [expr {$x + $pin_width / 2}] [expr {$y0 + $pin_depth}]]
    puts $lef "    END\n  END $pin"
    incr index
  }
}

# Supply straps on M5, kept clear of the pin rows at both edges.
foreach {net use offset} {VDD POWER 2.4 VSS GROUND 7.8} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x 1.0 [expr {$x + $strap_width}] [expr {$height - 1.0}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [format %.3f $width] [format %.3f $height] ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.600 [format %.3f $width] [format %.3f [expr {$height - 0.6}]] ;"
puts $lef "  END\nEND cta_port\n\nEND LIBRARY"
close $lef

# LIBERTY
# The views are those of a placed block with ideal clocks, a register's clock-to-output and setup at
# the pin with no inner insertion delay. SS is at 0.63 V and 100 C, and TT and FF scale its delays.
proc table {name value slope} {
  set rows {}
  foreach slew {10 80} {
    lappend rows [format "\"%.1f, %.1f\"" [expr {$value + 0.05 * $slew}] [expr {$value + 0.05 * $slew + 40 * $slope}]]
  }
  return "        $name (delay_2x2) {\n          values ([join $rows ", "]);\n        }"
}

proc constraint {name value} {
  return "        $name (check_2x2) {\n          values (\"$value, $value\", \"$value, $value\");\n        }"
}

foreach {corner scale voltage temperature} {SS 1.00 0.63 100 TT 0.72 0.70 25 FF 0.55 0.77 0} {
  set lib [open $output/cta_port_$corner.lib w]
  set conditions PVT_[string map {. P} [format %.2fV $voltage]]_${temperature}C
  puts $lib "library (cta_port_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
  pulling_resistance_unit : \"1kohm\";
  capacitive_load_unit (1,ff);
  nom_process : 1;
  nom_temperature : $temperature;
  nom_voltage : $voltage;
  operating_conditions ($conditions) {
    process : 1;
    temperature : $temperature;
    voltage : $voltage;
  }
  default_operating_conditions : $conditions;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 (\"10, 80\");
    index_2 (\"0.5, 40.5\");
  }
  lu_table_template (check_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 (\"10, 80\");
    index_2 (\"10, 80\");
  }"
  foreach {name direction count clock kind} [concat $south $north] {
    if {$count > 1} {
      puts $lib "  type (${name}_bus) {\n    base_type : array;\n    data_type : bit;\n    bit_width : $count;\n    bit_from : [expr {$count - 1}];\n    bit_to : 0;\n    downto : true;\n  }"
    }
  }
  puts $lib "  cell (cta_port) {\n    area : [format %.1f [expr {$width * $height}]];\n    dont_touch : true;\n    dont_use : true;"
  puts $lib "    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }"
  puts $lib "    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"

  set clock_to_output [expr {135 * $scale}]
  set setup [expr {45 * $scale}]
  set hold [expr {10 * $scale}]
  set reset_setup [expr {60 * $scale}]
  set reset_hold [expr {20 * $scale}]
  foreach {name direction count clock kind} [concat $south $north] {
    set body "      direction : $direction;\n"
    if {$direction eq "input"} { append body "      capacitance : [expr {$kind eq "clock" ? 1.2 : 0.6}];\n" }
    if {$direction eq "output"} { append body "      max_capacitance : 40;\n" }
    if {$kind eq "clock"} { append body "      clock : true;\n" }
    if {$kind eq "data" && $direction eq "output"} {
      append body "      timing () {\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n"
      foreach arc {cell_rise cell_fall} { append body "[table $arc $clock_to_output [expr {1.1 * $scale}]]\n" }
      foreach arc {rise_transition fall_transition} { append body "[table $arc [expr {18 * $scale}] [expr {1.6 * $scale}]]\n" }
      append body "      }\n"
    }
    if {$kind eq "data" && $direction eq "input"} {
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        append body "      timing () {\n        related_pin : \"$clock\";\n        timing_type : $type;\n"
        foreach arc {rise_constraint fall_constraint} { append body "[constraint $arc [format %.1f $value]]\n" }
        append body "      }\n"
      }
    }
    if {$kind eq "async"} {
      foreach related $clock {
        foreach {type value} [list setup_rising $reset_setup hold_rising $reset_hold] {
          append body "      timing () {\n        related_pin : \"$related\";\n        timing_type : $type;\n"
          append body "[constraint rise_constraint [format %.1f $value]]\n      }\n"
        }
      }
    }
    if {$count > 1} {
      puts $lib "    bus ($name) {\n      bus_type : ${name}_bus;\n$body    }"
    } else {
      puts $lib "    pin ($name) {\n$body    }"
    }
  }
  puts $lib "  }\n}"
  close $lib
}
