#!/usr/bin/env tclsh

proc fail {message} {
  puts stderr "SCAN SHIFT FAIL: $message"
  exit 1
}

proc usage {} {
  fail "usage: scan_chains.tcl -top MODULE -netlist FILE... -chains MODULE FILE... -models FILE... -sdc SHIFT.sdc -out DIR"
}

# OPTIONS
set top ""
set netlists {}
set chain_files {}
set model_files {}
set sdc ""
set output ""
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -top { set top [lindex $argv [incr index]] }
    -netlist { lappend netlists [lindex $argv [incr index]] }
    -chains {
      lappend chain_files [lindex $argv [incr index]] [lindex $argv [incr index]]
    }
    -models {
      while {$index + 1 < [llength $argv] && ![string match -* [lindex $argv $index+1]]} {
        lappend model_files [lindex $argv [incr index]]
      }
    }
    -sdc { set sdc [lindex $argv [incr index]] }
    -out { set output [lindex $argv [incr index]] }
    default { usage }
  }
}
if {$top eq "" || ![llength $netlists] || ![llength $chain_files] || ![llength $model_files]
    || $sdc eq "" || $output eq ""} {
  usage
}
foreach file [concat $netlists [dict values $chain_files] $model_files [list $sdc]] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text "" text
  return $text
}

# Names are kept as written, less the space that ends an escaped name.
proc canonical {name} {
  set name [string trim $name]
  regsub {^(\\\S+)\s+\[} $name {\1[} name
  return $name
}

# Instance names are compared without escapes: the leading one of the netlist, and the ones before
# brackets in a name written from the layout database.
proc plain {name} {
  regsub -all {\\(.)} [string trimleft [canonical $name] \\] {\1} name
  return $name
}

# PIN DIRECTIONS OF THE CELL MODELS
# Kit cells of every threshold voltage share the models of the regular one.
proc model_name {cell} {
  regsub {_ASAP7_75t_(L|SL)$} $cell {_ASAP7_75t_R} cell
  return $cell
}

set declaration_pattern {\m(input|output|inout)\M\s+(?:(?:wire|reg|logic)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*(?:\s*,\s*(?!(?:input|output|inout)\M)[A-Za-z_]\w*)*)}
foreach file $model_files {
  set text [strip_comments [read_file $file]]
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {\mmodule\s+(\w+)} $chunk -> name]} continue
    set pins {}
    foreach {- direction msb lsb names} [regexp -all -inline $declaration_pattern $chunk] {
      foreach pin [split $names ,] {
        set pin [string trim $pin]
        dict set pins $pin [list $direction $msb $lsb]
      }
    }
    set model_pins($name) $pins
  }
}

# NETLISTS
# For each module: its ports and bus widths as dicts, its assignments and its instances with
# their raw connections as lists.
set modules {}
foreach file $netlists {
  set text [strip_comments [read_file $file]]
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement "" statement
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^module\s+(\S+?)\s*\((.*)\)$} $statement -> module]} {
      if {$module in $modules} {
        fail "$file: module $module is defined twice"
      }
      lappend modules $module
      set ports($module) {}
      set widths($module) {}
      set assigns($module) {}
      set instances($module) {}
      continue
    }
    if {$module eq ""} {
      fail "$file: statement outside a module: [string range $statement 0 80]"
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ,] {
        set name [canonical $name]
        if {$msb ne ""} {
          dict set widths($module) $name [list $msb $lsb]
        }
        if {$kind ne "wire"} {
          dict set ports($module) $name [list $kind $msb $lsb]
        }
      }
    } elseif {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend assigns($module) [list $left $right]
    } elseif {[regexp {^(\S+)\s+(\\\S+\s|[A-Za-z_]\S*?)\s*\((.*)\)$} $statement -> cell name connections]} {
      lappend instances($module) [list [plain $name] $cell $connections]
    } else {
      fail "$file: statement not understood in $module: [string range $statement 0 80]"
    }
  }
}
if {$top ni $modules} {
  fail "no module $top in [join $netlists {, }]"
}

# Pins of a cell or of a module of the netlists
proc cell_pins {cell} {
  global model_pins ports
  if {[info exists ports($cell)]} {
    return $ports($cell)
  }
  set model [model_name $cell]
  if {[info exists model_pins($model)]} {
    return $model_pins($model)
  }
  return ""
}

# Bits of a connection, most significant first
proc expression_bits {module expression} {
  global widths
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    if {[regexp {\d\s*\{} $expression]} {
      fail "$module: replication in $expression is not handled"
    }
    set bits {}
    foreach part [split [string map {\{ "" \} ""} $expression] ,] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $expression -> width value]} {
    set value [string map {_ ""} $value]
    return [lmap digit [split [format %*s $width $value] ""] {
      if {$digit eq " "} { set digit 0 }
      string cat constant: [string tolower $digit]
    }]
  }
  if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $expression -> name msb lsb]} {
    return [range_bits $name $msb $lsb]
  }
  if {[regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]$} $expression -> name bit]} {
    return [list "$name\[$bit\]"]
  }
  set name [canonical $expression]
  if {[dict exists $widths($module) $name]} {
    return [range_bits $name {*}[dict get $widths($module) $name]]
  }
  return [list $name]
}

proc range_bits {name msb lsb} {
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Bits of a pin, most significant first
proc pin_bits {pin msb lsb} {
  if {$msb eq ""} {
    return [list $pin]
  }
  return [range_bits $pin $msb $lsb]
}

# DRIVERS
# For every module: the driver of each net bit, and the nets on the input pins that the walk
# follows. Kept in arrays indexed by module and net, or module, instance and pin.
set followed_inputs {A B SI SE scan_in}
set unmodelled {}
foreach module $modules {
  foreach {name properties} $ports($module) {
    lassign $properties kind msb lsb
    if {$kind eq "input"} {
      foreach bit [pin_bits $name $msb $lsb] {
        set driver($module,$bit) [list port $bit]
      }
    }
  }
  foreach pair $assigns($module) {
    lassign $pair left right
    set left_bits [expression_bits $module $left]
    set right_bits [expression_bits $module $right]
    if {[llength $left_bits] != [llength $right_bits]} {
      fail "$module: assign $left = $right joins [llength $left_bits] bits to [llength $right_bits]"
    }
    foreach left_bit $left_bits right_bit $right_bits {
      set driver($module,$left_bit) [list assign $right_bit]
    }
  }
  set cells($module) {}
  foreach instance $instances($module) {
    lassign $instance name cell connections
    set cell_of($module,$name) $cell
    lappend cells($module) $name $cell
    set pins [cell_pins $cell]
    set connected [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections]
    if {$pins eq ""} {
      if {[llength $connected]} {
        fail "$module: $name is a $cell, which has no model"
      }
      dict set unmodelled $cell 1
      continue
    }
    foreach {- pin expression} $connected {
      if {![dict exists $pins $pin]} {
        fail "$module: $name ($cell) has no pin $pin"
      }
      lassign [dict get $pins $pin] direction msb lsb
      if {$direction eq "output"} {
        set net_bits [expression_bits $module $expression]
        set bits [pin_bits $pin $msb $lsb]
        if {[llength $net_bits] != [llength $bits]} {
          fail "$module: $name ($cell) pin $pin takes [llength $net_bits] bits for [llength $bits]"
        }
        foreach bit $bits net $net_bits {
          if {[string match constant:* $net]} continue
          if {[info exists driver($module,$net)]} {
            fail "$module: net $net has two drivers, {$driver($module,$net)} and {$name $bit}"
          }
          set driver($module,$net) [list cell $name $bit]
        }
      } elseif {$pin in $followed_inputs} {
        set input_net($module,$name,$pin) [lindex [expression_bits $module $expression] 0]
      }
    }
  }
}

proc pass_through {cell} {
  regexp {^(BUF|HB\d|INV|CKINV)} $cell
}

proc inverting {cell} {
  regexp {^(INV|CKINV)} $cell
}

# An AND2 gate with one input on scan_en, not inverted, passes its other input in shift; timing repair
# may have swapped the two. Returns that other input pin, or "" for any other cell.
proc scan_out_gate {module name cell} {
  global input_net
  if {![regexp {^AND2x} $cell]} {
    return ""
  }
  foreach {enable_pin data_pin} {B A A B} {
    if {![info exists input_net($module,$name,$enable_pin)] || ![info exists input_net($module,$name,$data_pin)]} continue
    set enable [source_of $module $input_net($module,$name,$enable_pin)]
    if {[lindex $enable 0] eq "port" && [lindex $enable 1] eq "scan_en" && [lindex $enable end] % 2 == 0} {
      return $data_pin
    }
  }
  return ""
}

proc scan_flop {cell} {
  regexp {^SDF[HL]x} $cell
}

# What drives a net through buffers and inverters: {port BIT N}, {cell INSTANCE PIN N},
# {constant VALUE N} or {none NET N}, where N counts the inverters.
proc source_of {module net} {
  global driver cell_of input_net
  set inverted 0
  set seen {}
  while 1 {
    if {[string match constant:* $net]} {
      return [list constant [string range $net 9 end] $inverted]
    }
    if {[dict exists $seen $net] || ![info exists driver($module,$net)]} {
      return [list none $net $inverted]
    }
    dict set seen $net 1
    lassign $driver($module,$net) kind name pin
    switch $kind {
      port { return [list port $name $inverted] }
      assign { set net $name }
      cell {
        set cell $cell_of($module,$name)
        set data_pin [scan_out_gate $module $name $cell]
        if {$data_pin ne ""} {
          set net $input_net($module,$name,$data_pin)
          continue
        }
        if {![pass_through $cell]} {
          return [list cell $name $pin $inverted]
        }
        incr inverted [inverting $cell]
        if {![info exists input_net($module,$name,A)]} {
          return [list none "A of $name" $inverted]
        }
        set net $input_net($module,$name,A)
      }
    }
  }
}

proc describe {module source} {
  global cell_of
  switch [lindex $source 0] {
    port { return "port [lindex $source 1]" }
    constant { return "constant [lindex $source 1]" }
    none { return "nothing (net [lindex $source 1] is undriven)" }
    cell {
      set name [lindex $source 1]
      return "$name ($cell_of($module,$name)) pin [lindex $source 2]"
    }
  }
}

# CHAIN WALK
# From each scan output back through the SI pins to a scan input. A chain is a dict with its
# scan_in port, the inversions from that port to the first SI pin, its scan_out port and its
# elements in shift order. An element is {INSTANCE CELL INVERTING EDGES}: INVERTING counts the
# inversions from its SI pin to the next SI pin or to the scan output, and EDGES lists the clock
# edges of its flops (H rising, L falling), more than one for a partition.
set walked {}
set errors {}

proc error_in {module message} {
  global errors
  lappend errors "$module: $message"
}

proc walk_module {module} {
  global ports cells cell_of input_net walked
  if {[dict exists $walked $module]} {
    return [dict get $walked $module]
  }
  set chains {}
  set on_chain {}
  foreach {port properties} $ports($module) {
    lassign $properties kind msb lsb
    if {$kind ne "output" || ![string match scan_out* $port]} continue
    foreach bit [pin_bits $port $msb $lsb] {
      set elements {}
      set net $bit
      set chain ""
      while 1 {
        set source [source_of $module $net]
        lassign $source kind name pin
        set inverted [lindex $source end]
        if {$kind eq "port" && [string match scan_in* $name]} {
          set chain [dict create scan_in $name scan_in_inverted [expr {$inverted % 2}] scan_out $bit \
            elements [lreverse $elements]]
          break
        }
        if {$kind ne "cell"} {
          error_in $module "$bit: chain reaches [describe $module $source]"
          break
        }
        if {[dict exists $on_chain $name]} {
          error_in $module "$bit: chain reaches $name again, which is on the chain of [dict get $on_chain $name]"
          break
        }
        set cell $cell_of($module,$name)
        if {[scan_flop $cell] && $pin in {Q QN}} {
          set link [expr {($inverted + ($pin eq "QN")) % 2}]
          set edges [list [string index $cell 3]]
          set next SI
        } elseif {[info exists ports($cell)] && $pin eq "scan_out"} {
          set inner [walk_module $cell]
          if {[llength $inner] != 1} {
            error_in $module "$bit: $name ($cell) has [llength $inner] good chains, not one"
            break
          }
          set inner [lindex $inner 0]
          set link [expr {[dict get $inner scan_in_inverted] + $inverted}]
          set edges {}
          foreach element [dict get $inner elements] {
            incr link [lindex $element 2]
            lappend edges {*}[lindex $element 3]
          }
          set link [expr {$link % 2}]
          set next scan_in
        } else {
          error_in $module "$bit: chain reaches [describe $module $source]"
          break
        }
        lappend elements [list $name $cell $link $edges]
        dict set on_chain $name $bit
        if {![info exists input_net($module,$name,$next)]} {
          error_in $module "$bit: $name has no $next connection"
          break
        }
        set net $input_net($module,$name,$next)
      }
      if {$chain ne ""} {
        lappend chains $chain
      }
    }
  }

  # Every scan flop must be on a chain, with its SE pin on scan_en.
  set off_chain {}
  set enable_errors {}
  foreach {name cell} $cells($module) {
    if {![scan_flop $cell]} continue
    if {![dict exists $on_chain $name]} {
      lappend off_chain $name
    }
    set enable {none SE 0}
    if {[info exists input_net($module,$name,SE)]} {
      set enable [source_of $module $input_net($module,$name,SE)]
    }
    if {[lindex $enable 0] ne "port" || [lindex $enable 1] ne "scan_en" || [lindex $enable end] % 2} {
      lappend enable_errors $name
    }
  }
  if {[llength $off_chain]} {
    error_in $module "[llength $off_chain] scan flops on no chain: [lrange $off_chain 0 4]"
  }
  if {[llength $enable_errors]} {
    error_in $module "[llength $enable_errors] scan flops with SE not on scan_en: [lrange $enable_errors 0 4]"
  }
  dict set walked $module $chains
  return $chains
}

# CHAIN FILES
# One line for each element in shift order, framed by the scan ports:
#   CHAIN <index> scan_in <port> [<inverting>]
#   CHAIN <index> <instance> <cell> <inverting>
#   CHAIN <index> scan_out <port>
# Instance names may keep the escapes of the layout database. A partition on a chain of the top
# is one element, named by its instance, with the partition's module as its cell.
proc read_chains {file} {
  set chains {}
  set number 0
  foreach line [split [read_file $file] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    lassign $words keyword index name cell inverting
    if {$keyword ne "CHAIN" || ![string is integer -strict $index] || [llength $words] < 4} {
      fail "$file:$number: not a chain line: $line"
    }
    if {$name eq "scan_in" && [llength $words] <= 5 && $inverting in {"" 0 1}} {
      dict set chains $index scan_in $cell
      dict set chains $index scan_in_inverted [expr {$inverting eq "" ? 0 : $inverting}]
      set elements($index) {}
    } elseif {$name eq "scan_out" && [llength $words] == 4} {
      dict set chains $index scan_out $cell
    } elseif {[llength $words] == 5 && $inverting in {0 1}} {
      if {![dict exists $chains $index scan_in] || [dict exists $chains $index scan_out]} {
        fail "$file:$number: element outside the scan_in and scan_out lines of chain $index"
      }
      lappend elements($index) [list [plain $name] $cell $inverting]
    } else {
      fail "$file:$number: not a chain line: $line"
    }
  }
  dict for {index chain} $chains {
    if {![dict exists $chain scan_out]} {
      fail "$file: chain $index has no scan_out line"
    }
    dict set chains $index elements $elements($index)
  }
  if {![dict size $chains]} {
    fail "$file: no chains"
  }
  return $chains
}

set expected {}
foreach {module file} $chain_files {
  if {$module ni $modules} {
    fail "chain file $file is for $module, which no netlist holds"
  }
  dict set expected $module [read_chains $file]
}
if {![dict exists $expected $top]} {
  fail "no chain file for $top"
}

# COMPARISON
# The chains that the netlist holds against the chain file, element by element

# An element with its cell cut to the scan flop's kind and edge (SDFH or SDFL) or module name.
proc cell_kind {element} {
  lassign $element name cell inverting
  regexp {^SDF[HL]} $cell cell
  list $name $cell $inverting
}
proc compare_chains {module} {
  global expected
  set netlist_chains {}
  foreach chain [walk_module $module] {
    dict set netlist_chains [dict get $chain scan_out] $chain
  }
  set listed {}
  dict for {index chain} [dict get $expected $module] {
    set port [dict get $chain scan_out]
    dict set listed $port 1
    if {![dict exists $netlist_chains $port]} {
      error_in $module "chain $index: the netlist has no good chain to $port"
      continue
    }
    set found [dict get $netlist_chains $port]
    if {[dict get $found scan_in] ne [dict get $chain scan_in]} {
      error_in $module "chain $index: starts at [dict get $found scan_in] in the netlist and at [dict get $chain scan_in] in the chain file"
    }
    if {[dict get $found scan_in_inverted] != [dict get $chain scan_in_inverted]} {
      error_in $module "chain $index: inversion after [dict get $chain scan_in] is [dict get $found scan_in_inverted] in the netlist"
    }
    set netlist_elements [dict get $found elements]
    set file_elements [dict get $chain elements]
    set count [expr {max([llength $netlist_elements], [llength $file_elements])}]
    # Cells are compared by kind and edge alone, since repair may change a flop's drive or threshold.
    for {set position 0} {$position < $count} {incr position} {
      set netlist_element [cell_kind [lrange [lindex $netlist_elements $position] 0 2]]
      set file_element [cell_kind [lindex $file_elements $position]]
      if {$netlist_element ne $file_element} {
        error_in $module "chain $index: element $position is {$netlist_element} in the netlist and {$file_element} in the chain file, of [llength $netlist_elements] and [llength $file_elements] elements"
        break
      }
    }
  }
  dict for {port chain} $netlist_chains {
    if {![dict exists $listed $port]} {
      error_in $module "the chain to $port is not in the chain file"
    }
  }
}

compare_chains $top
foreach module [dict keys $expected] {
  if {$module ne $top} {
    compare_chains $module
  }
}

# EXPECTED SHIFT
# Taken from the chain files alone. The flops of a partition element come from its own file.
proc file_edges {module elements} {
  global expected
  set edges {}
  set inverted 0
  foreach element $elements {
    lassign $element name cell inverting
    incr inverted $inverting
    if {[dict exists $expected $cell]} {
      if {[dict size [dict get $expected $cell]] != 1} {
        fail "the chain file of $cell holds more than one chain"
      }
      set inner [lindex [dict values [dict get $expected $cell]] 0]
      lappend edges {*}[lindex [file_edges $cell [dict get $inner elements]] 0]
    } elseif {[scan_flop $cell]} {
      lappend edges [string index $cell 3]
    } else {
      fail "$module: $name is a $cell, neither a scan flop nor a partition with a chain file"
    }
  }
  return [list $edges [expr {$inverted % 2}]]
}

# The bench drives scan_in a quarter period after a rising edge and samples scan_out three
# quarters after it. Counted in half periods from the drive at 0.5, each flop takes a bit at its
# first edge (rising at even counts, falling at odd) after its predecessor took it.
proc latency {edges} {
  if {![llength $edges]} {
    return 0
  }
  set time [expr {[lindex $edges 0] eq "H" ? 2 : 1}]
  set previous [lindex $edges 0]
  foreach edge [lrange $edges 1 end] {
    incr time [expr {$edge eq $previous ? 2 : 1}]
    set previous $edge
  }
  return [expr {$time / 2}]
}

# SHIFT MODE
set shift_text [strip_comments [read_file $sdc]]
regsub -all {\\\n} $shift_text " " shift_text
set case_values {}
foreach {- value port} [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]} $shift_text] {
  dict set case_values $port $value
}
if {![dict exists $case_values test_mode]} {
  fail "$sdc: no case value for test_mode"
}
if {![regexp {create_clock\s[^\n]*-period\s+([\d.]+)[^\n]*\[get_ports\s+\{?clk_core\}?\]} $shift_text -> shift_period]} {
  fail "$sdc: no clock on clk_core"
}
dict set case_values scan_en 1

# BENCH FILES
file mkdir $output
set top_chains [dict get $expected $top]
set indices [lsort -integer [dict keys $top_chains]]
set lengths {}
set latencies {}
set inversions {}
set names {}
set chain_of_port {}
set position 0
foreach index $indices {
  set chain [dict get $top_chains $index]
  lassign [file_edges $top [dict get $chain elements]] edges inverted
  lappend lengths [llength $edges]
  lappend latencies [latency $edges]
  lappend inversions [expr {([dict get $chain scan_in_inverted] + $inverted) % 2}]
  lappend names "\"chain $index ([dict get $chain scan_in] to [dict get $chain scan_out])\""
  dict set chain_of_port [dict get $chain scan_in] $position
  dict set chain_of_port [dict get $chain scan_out] $position
  incr position
}
set channel [open [file join $output chains.svh] w]
puts $channel "localparam real SHIFT_PERIOD = $shift_period;"
puts $channel "localparam int CHAINS = [llength $indices];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam int CHAIN_LATENCY \[CHAINS\] = '{[join $latencies {, }]};"
puts $channel "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $channel "localparam string CHAIN_NAME \[CHAINS\] = '{[join $names {, }]};"
close $channel

# The design in shift mode: clk_core, the case values of the shift constraints, scan_en high,
# the chains on the scan ports and every other input low.
set connections {}
if {![dict exists $ports($top) clk_core]} {
  fail "$top has no clk_core port"
}
foreach {port properties} $ports($top) {
  lassign $properties kind msb lsb
  set bits {}
  foreach bit [pin_bits $port $msb $lsb] {
    if {[dict exists $chain_of_port $bit]} {
      set position [dict get $chain_of_port $bit]
      lappend bits [expr {$kind eq "input" ? "chain_in\[$position\]" : "chain_out\[$position\]"}]
    } elseif {$kind eq "input"} {
      lappend bits "1'b0"
    }
  }
  if {$kind ne "input"} {
    set value [expr {[llength $bits] == [llength [pin_bits $port $msb $lsb]] ? "\{[join $bits {, }]\}" : ""}]
    if {[llength $bits] && $value eq ""} {
      fail "$top: only some bits of $port are chain outputs, which the bench does not connect"
    }
  } elseif {$port eq "clk_core"} {
    set value clk_core
  } elseif {[dict exists $case_values $port]} {
    set value "1'b[dict get $case_values $port]"
  } elseif {[lsearch -not -exact $bits "1'b0"] >= 0} {
    set value "\{[join $bits {, }]\}"
  } else {
    set value "'0"
  }
  lappend connections [format "    .%-14s (%s)" $port $value]
}
set channel [open [file join $output scan_dut.sv] w]
puts $channel "module scan_dut ("
puts $channel "  input  logic clk_core,"
puts $channel "  input  logic \[[expr {[llength $indices] - 1}]:0\] chain_in,"
puts $channel "  output wire  \[[expr {[llength $indices] - 1}]:0\] chain_out"
puts $channel ");"
puts $channel ""
puts $channel "  $top u_design ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel ""
puts $channel "endmodule"
close $channel

# Netlists for the simulator, with every threshold voltage on the regular cell models, and empty
# modules for the physical cells that have none
set sources [concat $model_files]
set number 0
foreach file $netlists {
  set text [read_file $file]
  regsub -all {(_ASAP7_75t_)S?L(?=\s)} $text {\1R} text
  set copy [file join $output netlist[incr number].v]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend sources [file normalize $copy]
}
if {[dict size $unmodelled]} {
  set channel [open [file join $output physical_cells.v] w]
  foreach cell [lsort -unique [lmap cell [dict keys $unmodelled] {model_name $cell}]] {
    puts $channel "module $cell;\nendmodule"
  }
  close $channel
  lappend sources [file normalize [file join $output physical_cells.v]]
}
lappend sources [file normalize [file join $output scan_dut.sv]]
set channel [open [file join $output files.f] w]
puts $channel [join [lmap source $sources {file normalize $source}] "\n"]
close $channel

# REPORT
foreach index $indices length $lengths latency $latencies inverted $inversions {
  set chain [dict get $top_chains $index]
  puts [format "chain %-3s %-14s to %-14s %6d flops, latency %6d, %s" $index [dict get $chain scan_in] \
    [dict get $chain scan_out] $length $latency [expr {$inverted ? "inverted" : "not inverted"}]]
}
if {[llength $errors]} {
  foreach error [lrange $errors 0 19] {
    puts stderr "SCAN CHAIN FAIL: $error"
  }
  puts stderr "SCAN CHAIN FAIL: [llength $errors] differences between the netlist and the chain files"
  exit 1
}
puts "SCAN CHAIN PASS: the netlist holds exactly the chains of the chain files"
