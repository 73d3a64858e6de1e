# ==========================================================================
# congestion_map.tcl : PNG map of global route overflow
# ==========================================================================

# Run by tclsh with the DEF, the LEF files, the congestion report of the
# global route, the picture and a summary file as arguments. Macros are
# drawn grey and each overflowed gcell from yellow (one track) to red.

lassign $argv def_file lef_files report_file image_file summary_file
set width_px 1600

# Macro sizes
set sizes [dict create]
foreach lef_file $lef_files {
  set text [read [set channel [open $lef_file]]]
  close $channel
  foreach {match name w h} [regexp -all -inline {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text] {
    dict set sizes $name [list $w $h]
  }
}

# Die and placed macros
set text [read [set channel [open $def_file]]]
close $channel
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set die_w [expr {($die_x1 - $die_x0) / double($units)}]
set die_h [expr {($die_y1 - $die_y0) / double($units)}]
set scale [expr {$width_px / $die_w}]
set height_px [expr {int(ceil($die_h * $scale))}]
set macros {}
foreach {match master x y} [regexp -all -inline {\n\s*- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)} $text] {
  if {[dict exists $sizes $master]} {
    lassign [dict get $sizes $master] w h
    lappend macros [list [expr {$x / double($units)}] [expr {$y / double($units)}] $w $h]
  }
}

# Overflowed gcells
set text [read [set channel [open $report_file]]]
close $channel
set cells {}
set total 0
set worst {0 {}}
foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
  set over [expr {$usage - $capacity}]
  if {$over <= 0} {
    continue
  }
  lappend cells [list $x0 $y0 $x1 $y1 $over]
  incr total $over
  if {$over > [lindex $worst 0]} {
    set worst [list $over [list $x0 $y0 $x1 $y1]]
  }
}
set summary [open $summary_file w]
puts $summary "overflow_edges  [llength $cells]"
puts $summary "overflow_tracks $total"
puts $summary "worst_edge      [lindex $worst 0] tracks at [lindex $worst 1] um"
close $summary

# Canvas, one byte triple a pixel, rows from the top
set background [binary format c3 {24 24 24}]
set row [string repeat $background $width_px]
set pixels {}
for {set y 0} {$y < $height_px} {incr y} {
  lappend pixels $row
}

proc fill {x0 y0 x1 y1 colour} {
  global pixels scale height_px width_px
  set px0 [expr {max(0, int($x0 * $scale))}]
  set px1 [expr {min($width_px - 1, max($px0, int(ceil($x1 * $scale)) - 1))}]
  set py0 [expr {max(0, $height_px - int(ceil($y1 * $scale)))}]
  set py1 [expr {min($height_px - 1, max($py0, $height_px - 1 - int($y0 * $scale)))}]
  set run [string repeat [binary format c3 $colour] [expr {$px1 - $px0 + 1}]]
  for {set py $py0} {$py <= $py1} {incr py} {
    lset pixels $py [string replace [lindex $pixels $py] [expr {3 * $px0}] [expr {3 * $px1 + 2}] $run]
  }
}

foreach macro $macros {
  lassign $macro x y w h
  fill $x $y [expr {$x + $w}] [expr {$y + $h}] {96 96 96}
}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1 over
  set green [expr {max(0, 230 - 46 * min($over, 5))}]
  fill $x0 $y0 $x1 $y1 [list 255 $green 0]
}

# PNG
proc chunk {kind data} {
  set crc [zlib crc32 $kind$data]
  return [binary format I [string length $data]]$kind$data[binary format I $crc]
}
set raw {}
foreach line $pixels {
  append raw \x00 $line
}
set png "\x89PNG\r\n\x1a\n"
append png [chunk IHDR [binary format IIccccc $width_px $height_px 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $raw 9]]
append png [chunk IEND {}]
set channel [open $image_file wb]
puts -nonewline $channel $png
close $channel
