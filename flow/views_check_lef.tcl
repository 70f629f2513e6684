# =====================================================================
# views_check_lef.tcl    Abstract of the block read back in OpenROAD
# =====================================================================

# Lines starting with MISS fail the check, VIEW lines give its figures.
set views $::env(VIEWS_DIR)
set lef   $views/hfe.lef

proc miss {text} {
  puts "MISS lef: $text"
}

read_lef $::env(TECH_LEF)
utl::teeStringBegin
set failed [catch {read_lef $lef} error]
set messages [utl::teeStringEnd]
if {$failed} {
  miss "read_lef: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} {
    miss $line
  }
}

set master [[ord::get_db] findMaster hfe]
if {$master eq "NULL" || $master eq ""} {
  miss "$lef holds no macro hfe"
  puts "VIEW END"
  exit
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

set units  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "VIEW lef size %.3f %.3f" [expr {double($width) / $units}] [expr {double($height) / $units}]]
if {[$master getType] ne "BLOCK"} {
  miss "macro hfe is of class [$master getType], not BLOCK"
}
if {$width <= 0 || $height <= 0} {
  miss "macro hfe has no outline"
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

# Every signal pin must reach the outline. The highest layer of any pin
# bounds the layers that the obstructions must cover.
set top_layer 1
set signals {}
set off_edge {}
set supplies {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set shapes 0
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      incr shapes
      lappend layers [$layer getName]
      set top_layer [expr {max($top_layer, [$layer getRoutingLevel])}]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    miss "pin $name has no shape"
  }
  if {$type in {POWER GROUND}} {
    lappend supplies $name
    puts "VIEW lef supply $name $type $shapes shapes on [join $layers ,]"
    continue
  }
  lappend signals $name
  foreach layer $layers {
    dict incr pin_layers $layer
  }
  if {!$on_edge} {
    lappend off_edge $name
  }
}
if {[llength $off_edge]} {
  miss "[llength $off_edge] signal pins do not reach the outline, first [lindex $off_edge 0]"
}
foreach supply {VDD VSS} {
  if {$supply ni $supplies} {
    miss "no supply pin $supply"
  }
}
puts "VIEW lef signal_pins [llength $signals] on [join [lmap {layer count} $pin_layers {string cat $layer : $count}] {, }]"

set file [open $::env(WORK_DIR)/lef_pins.txt w]
puts $file [join [lsort $signals] "\n"]
close $file

# ---------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------

set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
    lappend obstructed [$layer getName]
  }
}
set obstructed [lsort -unique $obstructed]
puts "VIEW lef obstructed [join $obstructed ,]"
foreach layer [[[ord::get_db] getTech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level <= $top_layer && [$layer getName] ni $obstructed} {
    miss "no obstruction on [$layer getName]"
  }
}
puts "VIEW END"
