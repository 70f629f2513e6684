# =====================================================================
# layout_boxes.tcl    Instance outlines of a database for the picture
# =====================================================================

# Usage: openroad -exit scripts/layout_boxes.tcl with DB and BOXES set
read_db $::env(DB)
set out [open $::env(BOXES) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  }
  set unit [lindex [split [$inst getName] .] 0]
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
