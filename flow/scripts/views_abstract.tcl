# DMS abstract and pin table

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set views $::env(VIEWS_DIR)

# add the M8 straps to the supply pins
# pdngen makes only the M9 straps pins (-pins M9). The M8 straps join the
# pins in this session only, so that the abstract offers both layers.
set m8 [[$block getTech] findLayer M8]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "views: $name has [llength $bpins] pins, one expected"
  }
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        odb::dbBox_create [lindex $bpins 0] $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr added
      }
    }
  }
  if {!$added} {
    error "views: $name has no M8 strap"
  }
  puts "views: $name gets $added M8 straps as pin shapes"
}

# write the abstract
write_abstract_lef -bloat_occupied_layers $views/dms.lef

# Name the die edge that a pin shape touches, or "area" for one inside.
proc pin_edge {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return area
}

# collect every pin shape
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $x $y \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
    }
  }
}

# write the table, each edge in order along it
# West and east count upward, south and north from left to right.
set table [open $views/dms_pins.csv w]
puts $table "pin,direction,use,edge,order,layer,x_um,y_um,width_um,height_um"
foreach edge {west north east south area} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction use layer x y width height
    puts $table [format "%s,%s,%s,%s,%d,%s,%.3f,%.3f,%.3f,%.3f" \
      $name $direction $use $edge [incr order] $layer $x $y $width $height]
  }
}
close $table
puts [format "views: %d pins, %d shapes, die %.3f x %.3f um" [llength [$block getBTerms]] [llength $rows] \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
