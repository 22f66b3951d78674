# DMS cells and utilization by stage

set report [open $::env(FLOW_DIR)/reports/stages.txt w]
puts $report [format "%-10s %8s %8s %8s %8s %11s %8s" stage cells buffers "clock" flops "area um2" "util %"]
foreach stage {5_place 6_stitch 6_cts 6_groute 6_route 6_eco 6_final} {
  set database $::env(FLOW_DIR)/$stage.odb
  if {![file exists $database]} {
    puts $report [format "%-10s missing" $stage]
    continue
  }
  puts "stages: reading $database"
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # count by kind
  # Buffers and inverters in a clock net's fan-in count as clock cells.
  set cells 0
  set buffers 0
  set clock 0
  set flops 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match FILLER* $name]} {
      continue
    }
    set used [expr {$used + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match SDF* $name]} {
      incr flops
    } elseif {[string match ICG* $name]} {
      incr clock
    } elseif {[string match BUF* $name] || [string match INV* $name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock
      } elseif {[string match BUF* $name]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  puts $report [format "%-10s %8d %8d %8d %8d %11.1f %8.2f" $stage $cells $buffers $clock $flops $area \
    [expr {100.0 * $used / $core_area}]]
  odb::dbDatabase_destroy $db
}
puts $report ""
puts $report "cells: standard cells without taps and fill; buffers: data buffers; clock: clock gates and"
puts $report "buffers on clock nets; area: standard cells; util: cells, taps and macros over the core"
close $report
