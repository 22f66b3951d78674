# DMS database facts and constraints read back

set view_corners [lrange $::env(VIEWS_CORNER_PROCESS) 0 1]
source flow/scripts/corners.tcl
read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name the cell that drives a net, looking through buffers and inverters.
proc source_cell {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
}

# list the ports, their shapes and what they connect to
if {[info exists ::env(VIEWS_OUT)]} {
  set out [open $::env(VIEWS_OUT) w]
  set die [$block getDieArea]
  puts $out [format "die\t%.3f\t%.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sinks 0
    set driver -
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr sinks
        }
      }
      set driver [source_cell $net]
    }
    puts $out [join [list bterm $name [$bterm getIoType] [$bterm getSigType] $sinks $driver] \t]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "box\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          puts $out [format "strap\t%s\tM8\t%.3f\t%.3f\t%.3f\t%.3f" $name \
            [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }
  }
  puts $out done
  close $out
}

# read the written constraints on the design
# Every warning between the two markers counts against the file.
set ::clock_tree_built 1
set sdc $::env(VIEWS_SDC)
puts "views: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "views: error in $sdc: $message"
}
puts "views: $sdc read, [llength [all_clocks]] clocks"
