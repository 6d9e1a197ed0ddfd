# PARTITION PORTS
# A port that only meets partition pins is wired straight up to its pin over 4 um, so the buffer that
# port buffering gave it is removed. Left in, these buffers and the repeaters after them fill the strip
# under the partitions, where the top has only M2 to M5 to cross a column.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set far_net NULL
  foreach iterm [$buffer getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne $net} {
      set far_net [$iterm getNet]
    }
  }
  if {$far_net eq "NULL" || [llength [$far_net getBTerms]]} continue
  set partition_only 1
  foreach iterm [$far_net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer && [[$inst getMaster] getName] ne "cta_port"} {
      set partition_only 0
    }
  }
  if {$partition_only} {
    lappend port_buffers [$buffer getName]
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}
utl::info FLW 951 "[llength $port_buffers] port buffers removed on partition ports."

source [file join [file dirname [info script]] .. scripts port_buffers.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# PARTITION CHAINS
# Chains 0 to 7 pass through one partition each, wired in the RTL. They are listed with the parity of
# the partition's own chain, whose flops each invert.
set partition_flops 0
set listing [open $::env(SCAN_PARTITION_CHAINS)]
foreach line [split [read $listing] \n] {
  if {[llength $line] == 5 && [lindex $line 0] eq "CHAIN"} {
    incr partition_flops
  }
}
close $listing
set file [open $::env(RESULTS_DIR)/scan_chains.txt a]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $file "CHAIN $chain scan_in scan_in\[$chain\]"
  puts $file "CHAIN $chain u_port$chain cta_port [expr {$partition_flops % 2}]"
  puts $file "CHAIN $chain scan_out scan_out\[$chain\]"
}
close $file

# CLOCK GENERATOR
source [file join [file dirname [info script]] clock_gen_place.tcl]
