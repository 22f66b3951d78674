# DMS abstract placed in an empty top

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(VIEWS_OUT) w]
fconfigure $out -buffering line

# describe the macro
set master [[ord::get_db] findMaster dms]
if {$master eq "NULL"} {
  error "views: no macro dms in $::env(VIEWS_LEF)"
}
puts $out [format "macro\t%s\t%s\t%.3f\t%.3f" [$master getName] [$master getType] \
  [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
foreach mterm [$master getMTerms] {
  puts $out [join [list mterm [$mterm getName] [$mterm getIoType] [$mterm getSigType]] \t]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [format "shape\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$mterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}

# link the wrapper and place the block in a die with a 20 um margin
read_verilog $::env(VIEWS_TOP)
link_design dms_top
set block [ord::get_db_block]
set margin [expr {round(20 * $dbu)}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set inst [$block findInst u_dms]
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
set die [$block getDieArea]
set box [$inst getBBox]
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $out [format "inst\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
  [$inst getPlacementStatus] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
  [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]

# list what each of its pins connects to
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  puts $out [join [list iterm [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
puts $out done
close $out
