# LEF abstract of one signed-off level

read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
write_abstract_lef -bloat_occupied_layers $out

# Corner keep-out
# The bloated abstract covers the whole die on every layer. Where the layout
# keeps a die corner free on every routing layer (the servo controller's
# corner of garua_tre), the obstruction leaves that corner out, so that the
# chip can place and route there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layers {}
set corner {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  dict set layers [[$box getTechLayer] getName] 1
  set corner [list [$box xMin] [$box yMin]]
}
set routing [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set missing [lmap layer $routing { expr {[dict exists $layers $layer] ? [continue] : $layer} }]
if {$corner ne "" && [llength $missing] <= 1} {
  lassign $corner x0 y0
  set width [expr {[$die xMax] / double($unit)}]
  set height [expr {[$die yMax] / double($unit)}]
  set x0 [expr {$x0 / double($unit)}]
  set y0 [expr {$y0 / double($unit)}]
  set lef [open $out]
  set text [read $lef]
  close $lef
  set full [format "RECT  0 0 %s %s ;" [format %g $width] [format %g $height]]
  set lshape [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width $y0 $y0 $x0 $height]
  set count [regsub -all [string map {. \\.} $full] $text $lshape text]
  if {$count == 0} {
    puts "handoff error: no whole-die obstruction in $out"
    exit 1
  }
  set lef [open $out w]
  puts -nonewline $lef $text
  close $lef
  puts "handoff: corner from ($x0, $y0) to ($width, $height) left out of $count obstructions"
}
puts "handoff view: $out"
