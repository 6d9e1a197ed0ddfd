set database $::env(CELLS_DB)
set output $::env(CELLS_OUTPUT)
file delete $output
if {![file isfile $database]} {
  utl::error FLW 971 "No database $database."
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 972 "$database holds no design."
}

# KINDS
# The layout tools name the cells that they add, so the name sets the kind. Cells read from the
# netlist have no source, and a cell that the tools made under any other name stops the count.
set named_kinds {
  {^(clkbuf_|clk_qtr_tap_buffer$|clk_(half|qtr)_shift_delay_\d+$)} clock
  {^hold\d+$}                                      hold
  {^(scan|phase)_hold_\d+$}                        hold
  {^(rebuffer|load_slew|max_length|max_cap|wire|split)\d+$} repair_buffer
  {^phase_(half|qtr)_output_(inverter|buffer_\d+)$} repair_buffer
  {^remap\d+$}                                     repair_gate
  {^(input|output|port_buffer)\d+$}                port
  {^scan_out_(gate|buffer)_\d+$}                   scan
}
set kind_titles {
  synthesis     "logic from synthesis"
  tie           "tie cells"
  scan          "scan chain ends"
  port          "port buffers"
  clock         "clock tree buffers"
  repair_buffer "timing repair buffers"
  repair_gate   "timing repair gates"
  hold          "hold delay cells"
  block         "partitions and macros"
  tap           "taps and end caps"
  filler        "fillers and decaps"
}
set placed_logic {synthesis tie scan port clock repair_buffer repair_gate hold}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  switch -- [$master getType] {
    BLOCK { return block }
    CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST { return tap }
    CORE_SPACER { return filler }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
  }
  foreach {pattern kind} $::named_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  set source [$inst getSourceType]
  if {$source eq "NONE" || $source eq "NETLIST"} {
    return synthesis
  }

  # Timing repair copies a gate under the gate's own name and a number.
  if {$source eq "TIMING" && [regexp {^.+_\d+$} $name]} {
    return repair_gate
  }
  return ""
}

# UNITS
# The first pattern of CELLS_UNITS that the name fits below, else the first level of the name.
proc unit_of {name} {
  foreach pattern $::env(CELLS_UNITS) {
    if {[string match "$pattern.*" $name]} {
      return $pattern
    }
  }
  if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "no unit in the name"
}

# COUNT
set counts [dict create]
foreach kind [dict keys $kind_titles] {
  dict set counts $kind 0
}
set scan_flops 0
set blocks [dict create]
set units [dict create]
set unclassed {}
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if {$kind eq ""} {
    lappend unclassed "[$inst getName] ([[$inst getMaster] getName], [$inst getSourceType])"
    continue
  }
  dict incr counts $kind
  set master [$inst getMaster]
  if {$kind eq "block"} {
    dict incr blocks [$master getName]
  }
  if {$kind ni $placed_logic} continue
  set unit [unit_of [$inst getName]]
  if {![dict exists $units $unit]} {
    dict set units $unit {synthesis 0 sequential 0 other 0}
  }
  if {$kind eq "synthesis"} {
    dict update units $unit figures {
      dict incr figures synthesis
      if {[$master isSequential]} {
        dict incr figures sequential
      }
    }
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  } else {
    dict update units $unit figures {
      dict incr figures other
    }
  }
}
if {[llength $unclassed]} {
  utl::error FLW 973 "[llength $unclassed] cells can't be classed: [join [lrange $unclassed 0 9] {, }]."
}

# REPORT
file mkdir [file dirname $output]
set report [open $output w]
proc say {text} {
  puts $text
  puts $::report $text
}
set logic 0
foreach kind $placed_logic {
  incr logic [dict get $counts $kind]
}
say "[$block getName], $::env(CELLS_STAGE), database $database\n"
say [format "%-28s %9s" Kind Cells]
foreach {kind title} $kind_titles {
  if {$kind eq "block"} {
    say [format "%-28s %9d" "placed logic" $logic]
  }
  say [format "%-28s %9d" $title [dict get $counts $kind]]
  if {$kind eq "synthesis"} {
    say [format "%-28s %9d" "  of which scan flops" $scan_flops]
  }
}
say [format "%-28s %9d" "all instances" [llength [$block getInsts]]]

say "\nPlaced logic by the unit in its name: from synthesis, its sequential cells, and the other kinds\n"
say [format "%-28s %9s %10s %9s" Unit Synthesis Sequential Other]
set unnamed "no unit in the name"
foreach unit [concat [lsort [lsearch -all -inline -exact -not [dict keys $units] $unnamed]] [list $unnamed]] {
  if {![dict exists $units $unit]} continue
  set figures [dict get $units $unit]
  say [format "%-28s %9d %10d %9d" $unit [dict get $figures synthesis] [dict get $figures sequential] [dict get $figures other]]
}

# WHOLE DESIGN
# CELLS_BLOCKS pairs a block's cell name with the report of its own level at the same stage, whose
# placed logic counts once for each copy.
if {[llength $::env(CELLS_BLOCKS)]} {
  set whole $logic
  set terms [list "[$block getName] $logic"]
  foreach {cell block_report} $::env(CELLS_BLOCKS) {
    if {![dict exists $blocks $cell]} {
      utl::error FLW 974 "[$block getName] has no instance of $cell."
    }
    if {![file isfile $block_report]} {
      utl::error FLW 975 "No report $block_report for $cell."
    }
    set file [open $block_report]
    set text [read $file]
    close $file
    if {![regexp -line {^placed logic +(\d+)$} $text -> block_logic]} {
      utl::error FLW 976 "$block_report has no line of placed logic."
    }
    set copies [dict get $blocks $cell]
    incr whole [expr {$copies * $block_logic}]
    lappend terms "$copies x $cell $block_logic"
  }
  say "\nWhole design, $::env(CELLS_STAGE): [join $terms { + }] = $whole cells of placed logic"
}
close $report
