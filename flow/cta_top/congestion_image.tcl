lassign $argv gcell_file def_file png_file layers
set lef_files [lrange $argv 4 end]

# GCELL SHARES
# The open layout viewer draws no map here, because its own global route did not finish on this die
# and it does not draw the router's gcell data. Each pixel is a gcell, coloured by the fullest of the given
# layers from blue (empty) through green and yellow to red (full), black above capacity.
set share {}
set dump [open $gcell_file]
while {[gets $dump capacity_line] >= 0 && [gets $dump usage_line] >= 0} {
  if {[lindex $capacity_line 0] ni $layers} continue
  set y [lindex $capacity_line 1]
  set row [lmap capacity [lrange $capacity_line 2 end] usage [lrange $usage_line 2 end] {
    expr {$capacity > 0 ? double($usage) / $capacity : ($usage > 0 ? 2.0 : 0.0)}
  }]
  if {[dict exists $share $y]} {
    set row [lmap old [dict get $share $y] new $row { expr {max($old, $new)} }]
  }
  dict set share $y $row
}
close $dump
set height [dict size $share]
set width [llength [dict get $share 0]]

proc colour {value} {
  if {$value > 1.0} {
    return {0 0 0}
  }
  if {$value < 0.5} {
    set t [expr {$value / 0.5}]
    return [list 0 [expr {int(255 * $t)}] [expr {int(255 * (1 - $t))}]]
  }
  set t [expr {($value - 0.5) / 0.5}]
  return [list 255 [expr {int(255 * (1 - $t))}] 0]
}

set pixels {}
for {set y 0} {$y < $height} {incr y} {
  dict set pixels $y [lmap value [dict get $share $y] { colour $value }]
}

# MACRO OUTLINES
set sizes {}
foreach lef $lef_files {
  set text [read [set file [open $lef]]]
  close $file
  foreach {all name w h} [regexp -all -inline {MACRO (\S+)\s[^\n]*(?:\n(?!END)[^\n]*)*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+)} $text] {
    dict set sizes $name [list $w $h]
  }
}
set file [open $def_file]
set def [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu
regexp {GCELLGRID X \d+ DO \d+ STEP (\d+)} $def -> step
foreach {all master x y} [regexp -all -inline {\n\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)} $def] {
  if {![dict exists $sizes $master]} continue
  lassign [dict get $sizes $master] w h
  set x0 [expr {$x / $step}]
  set y0 [expr {$y / $step}]
  set x1 [expr {min($width - 1, int(($x + $w * $dbu) / $step))}]
  set y1 [expr {min($height - 1, int(($y + $h * $dbu) / $step))}]
  for {set row $y0} {$row <= $y1} {incr row} {
    set line [dict get $pixels $row]
    if {$row == $y0 || $row == $y1} {
      set line [lreplace $line $x0 $x1 {*}[lrepeat [expr {$x1 - $x0 + 1}] {255 255 255}]]
    } else {
      set line [lreplace $line $x0 $x0 {255 255 255}]
      set line [lreplace $line $x1 $x1 {255 255 255}]
    }
    dict set pixels $row $line
  }
}

# PNG
# Rows run from the north edge down, as the format stores them.
proc chunk {type data} {
  set body [binary format a4 $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  append raw \x00
  foreach rgb [dict get $pixels $y] {
    append raw [binary format ccc {*}$rgb]
  }
}
set png [open $png_file wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [chunk IEND ""]
close $png
