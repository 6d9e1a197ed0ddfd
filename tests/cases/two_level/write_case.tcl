# Writes the netlists and parasitics of a small two-level design into the folder given: a top with
# two copies of one block, a divided clock and two PHY clocks. Every net gets 50 ohm to each load and
# 0.5 fF a node, except those below. A net with one pin gets no parasitics, as in a routed SPEF.
set folder [lindex $argv 0]
file mkdir $folder

# BLOCK
set block_ports {clk_core input clk_rx input phy_d input d input q output}
set block_cells {
  core_clock_buffer BUFx12_ASAP7_75t_R {A clk_core Y core_clock}
  far_clock_buffer BUFx4_ASAP7_75t_R {A core_clock Y far_clock}
  rx_clock_buffer BUFx12_ASAP7_75t_R {A clk_rx Y rx_clock}
  d_buffer BUFx2_ASAP7_75t_R {A d Y d_buffered}
  near_register DFFHQNx1_ASAP7_75t_R {CLK core_clock D d_buffered QN near_qn}
  hold_buffer BUFx2_ASAP7_75t_R {A near_qn Y near_delayed}
  far_register DFFHQNx1_ASAP7_75t_R {CLK far_clock D near_delayed QN far_qn}
  rx_register DFFHQNx1_ASAP7_75t_R {CLK rx_clock D phy_d QN rx_qn}
  q_driver INVx1_ASAP7_75t_R {A far_qn Y q_inverted}
  q_buffer BUFx2_ASAP7_75t_R {A q_inverted Y q}
}

# The far register's clock wire is long, so that its skew inside each copy shows only where the
# block's parasitics are read.
set block_wires {far_clock {400 3}}

# TOP
set top_ports {clk_core input clk_rx0 input clk_rx1 input phy_p0_d input phy_p1_d input in_d input out_q output}
set top_cells {
  root_buffer BUFx12_ASAP7_75t_R {A clk_core Y core_root}
  divider DFFHQNx1_ASAP7_75t_R {CLK core_root D divider_qn QN divider_qn}
  half_clock_buffer BUFx4_ASAP7_75t_R {A divider_qn Y half_root}
  launch_register DFFHQNx1_ASAP7_75t_R {CLK core_root D in_d QN launch_qn}
  u_block0 small_block {clk_core core_root clk_rx clk_rx0 phy_d phy_p0_d d launch_qn q q0}
  u_block1 small_block {clk_core core_root clk_rx clk_rx1 phy_d phy_p1_d d launch_qn q q1}
  half_register0 DFFHQNx1_ASAP7_75t_R {CLK half_root D q0 QN half0_qn}
  half_register1 DFFHQNx1_ASAP7_75t_R {CLK half_root D q1 QN half1_qn}
  capture_register DFFHQNx1_ASAP7_75t_R {CLK core_root D half0_qn QN capture_qn}
  out_driver INVx1_ASAP7_75t_R {A half1_qn Y out_q}
}
set top_wires {}

# A pin is an output if it is a cell's Y or QN, or the block's q.
proc is_output {master pin} {
  expr {$pin in {Y QN} || ($master eq "small_block" && $pin eq "q")}
}

proc write_netlist {file module ports cells} {
  set out [open $file w]
  set nets {}
  foreach {name master connections} $cells {
    foreach {pin net} $connections {
      if {![dict exists $ports $net]} {
        dict set nets $net 1
      }
    }
  }
  puts $out "module $module ([join [dict keys $ports] {, }]);"
  dict for {port direction} $ports {
    puts $out "  $direction $port;"
  }
  foreach net [dict keys $nets] {
    puts $out "  wire $net;"
  }
  foreach {name master connections} $cells {
    set pins [lmap {pin net} $connections { string cat ".$pin" "($net)" }]
    puts $out "  $master $name ([join $pins {, }]);"
  }
  puts $out "endmodule"
  close $out
}

proc write_parasitics {file design ports cells wires} {
  set connections {}
  dict for {port direction} $ports {
    dict lappend connections $port [list *P $port [expr {$direction eq "input" ? "I" : "O"}]]
  }
  foreach {name master pins} $cells {
    foreach {pin net} $pins {
      dict lappend connections $net [list *I $name:$pin [expr {[is_output $master $pin] ? "O" : "I"}]]
    }
  }
  set out [open $file w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$design\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $out "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  puts $out "*PORTS"
  dict for {port direction} $ports {
    puts $out "$port [expr {$direction eq "input" ? "I" : "O"}]"
  }
  dict for {net members} $connections {
    if {[llength $members] < 2} continue
    lassign [expr {[dict exists $wires $net] ? [dict get $wires $net] : {50 0.5}}] ohms femtofarads
    set driver [lsearch -inline -regexp $members {^\*P \S+ I$|^\*I \S+ O$}]
    set loads [lsearch -all -inline -exact -not $members $driver]
    set node_cap [expr {$femtofarads / 1000.0}]
    puts $out "\n*D_NET $net [expr {$node_cap * [llength $members]}]\n*CONN"
    foreach member $members {
      puts $out [join $member]
    }
    puts $out "*CAP"
    set index 0
    foreach member $members {
      puts $out "[incr index] [lindex $member 1] $node_cap"
    }
    puts $out "*RES"
    set index 0
    foreach load $loads {
      puts $out "[incr index] [lindex $driver 1] [lindex $load 1] $ohms"
    }
    puts $out "*END"
  }
  close $out
}

write_netlist $folder/small_block.v small_block $block_ports $block_cells
write_netlist $folder/small_top.v small_top $top_ports $top_cells
write_parasitics $folder/small_block.spef small_block $block_ports $block_cells $block_wires
write_parasitics $folder/small_top.spef small_top $top_ports $top_cells $top_wires
