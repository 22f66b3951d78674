# Windowed ECO routing

# Return the box of the open nets' pins and global routes, grown by margin
# gcells on each side and kept on the die, or an empty list when no net is
# open. Give a margin of at least one of the router's clips (7 gcells), since
# the router checks and repairs nothing outside the window.
proc window_of_open_nets {block margin} {
  set grid [$block getGCellGrid]
  set grow_x [expr {$margin * [lindex [$grid getGridPatternX 0] 2]}]
  set grow_y [expr {$margin * [lindex [$grid getGridPatternY 0] 2]}]

  # box the pins and guides of the open nets
  set boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
  }
  if {![llength $boxes]} {
    return {}
  }

  # merge and grow the boxes
  set die [$block getDieArea]
  lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x1 y1 x2 y2
  foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set x1 [expr {max([$die xMin], $x1 - $grow_x)}]
  set y1 [expr {max([$die yMin], $y1 - $grow_y)}]
  set x2 [expr {min([$die xMax], $x2 + $grow_x)}]
  set y2 [expr {min([$die yMax], $y2 + $grow_y)}]
  puts [format "route_window: window (%d %d) (%d %d), %.1f%% of the die" $x1 $y1 $x2 $y2 \
    [expr {100.0 * ($x2 - $x1) * ($y2 - $y1) / [$die dx] / [$die dy]}]]
  return [list $x1 $y1 $x2 $y2]
}

# Cut the gcell grid and the die area down to the gcells that box touches,
# on the same steps, fit the signal nets' global routes to it, and return
# what restore_gcell_grid needs. Call it after hold_kept_nets, whose nets it
# leaves alone, and restore before the database is written, also after a
# failed route.
# The die area is cut too, since the router stretches the first and last
# gcell of each row and column to the die edge: with the grid alone, the
# outer clips of the window took in most of the die, and the route took 10
# times as long as one over the whole grid.
proc limit_gcell_grid {block box} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set saved [list {*}[$grid getGridPatternX 0] {*}[$grid getGridPatternY 0] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $saved origin_x count_x step_x origin_y count_y step_y die_x1 die_y1 die_x2 die_y2
  lassign $box x1 y1 x2 y2
  set first_x [expr {max(0, ($x1 - $origin_x) / $step_x)}]
  set first_y [expr {max(0, ($y1 - $origin_y) / $step_y)}]
  set last_x [expr {min($count_x, ($x2 - $origin_x + $step_x - 1) / $step_x)}]
  set last_y [expr {min($count_y, ($y2 - $origin_y + $step_y - 1) / $step_y)}]

  # keep the die edge where the window reaches the first or last gcell
  set low_x [expr {$first_x == 0 ? $die_x1 : $origin_x + $first_x * $step_x}]
  set low_y [expr {$first_y == 0 ? $die_y1 : $origin_y + $first_y * $step_y}]
  set high_x [expr {$last_x == $count_x ? $die_x2 : $origin_x + $last_x * $step_x}]
  set high_y [expr {$last_y == $count_y ? $die_y2 : $origin_y + $last_y * $step_y}]

  # keep the global router's capacity and usage of each gcell
  # resetGrid clears them, and nothing but a new global route writes them.
  set congestion {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set values {}
    for {set i 0} {$i < $count_x} {incr i} {
      for {set j 0} {$j < $count_y} {incr j} {
        lappend values [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]
      }
    }
    lappend congestion $layer [binary format f* $values]
  }

  # split the global routes at the window edge and take off those outside
  # The router's guide iteration routes a violation over the whole global
  # route that it touches, and a global route that left the window made it
  # stop with DRT-0255 outside the die. Cut to the window alone, a global
  # route can end at no pin, and the router stops with DRT-0218. The routes
  # wholly outside are taken off, since track assignment piles them onto the
  # window's edge gcells and then ran 20 times as long.
  set guides {}
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    set inside 0
    set outside 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] u1 v1 u2 v2
      lappend entries [list [$guide getLayer] [$guide getViaLayer] $u1 $v1 $u2 $v2 \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {$u1 < $high_x && $u2 > $low_x && $v1 < $high_y && $v2 > $low_y} {
        set inside 1
      }
      if {$u1 < $low_x || $v1 < $low_y || $u2 > $high_x || $v2 > $high_y} {
        set outside 1
      }
    }
    if {!$outside} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lappend guides $net $entries
    if {!$inside} {
      continue
    }
    incr split
    foreach entry $entries {
      lassign $entry layer via_layer u1 v1 u2 v2 congested jumper to_term
      set inner_x1 [expr {max($u1, $low_x)}]
      set inner_x2 [expr {min($u2, $high_x)}]
      set parts [list \
        [list $u1 $v1 [expr {min($u2, $low_x)}] $v2] \
        [list [expr {max($u1, $high_x)}] $v1 $u2 $v2] \
        [list $inner_x1 $v1 $inner_x2 [expr {min($v2, $low_y)}]] \
        [list $inner_x1 [expr {max($v1, $high_y)}] $inner_x2 $v2] \
        [list $inner_x1 [expr {max($v1, $low_y)}] $inner_x2 [expr {min($v2, $high_y)}]]]
      foreach part $parts {
        lassign $part x1 y1 x2 y2
        if {$x1 < $x2 && $y1 < $y2} {
          set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
          $guide setIsJumper $jumper
          $guide setIsConnectedToTerm $to_term
        }
      }
    }
  }

  # cut the grid and the die
  $grid resetGrid
  $grid addGridPatternX [expr {$origin_x + $first_x * $step_x}] [expr {$last_x - $first_x}] $step_x
  $grid addGridPatternY [expr {$origin_y + $first_y * $step_y}] [expr {$last_y - $first_y}] $step_y
  $block setDieArea [odb::new_Rect $low_x $low_y $high_x $high_y]
  puts "route_window: gcells $first_x to $last_x of $count_x in x, $first_y to $last_y of $count_y in y, global routes of $split nets split and of [expr {[llength $guides] / 2 - $split}] taken off"
  return [list {*}$saved $congestion $guides]
}

# Put back the grid, the die area, the gcell capacities and usages and the
# global routes that limit_gcell_grid returned.
proc restore_gcell_grid {block saved} {
  lassign $saved origin_x count_x step_x origin_y count_y step_y die_x1 die_y1 die_x2 die_y2 congestion guides
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX $origin_x $count_x $step_x
  $grid addGridPatternY $origin_y $count_y $step_y
  $block setDieArea [odb::new_Rect $die_x1 $die_y1 $die_x2 $die_y2]

  # put back the capacities and usages
  foreach {layer data} $congestion {
    binary scan $data f* values
    set index 0
    for {set i 0} {$i < $count_x} {incr i} {
      for {set j 0} {$j < $count_y} {incr j} {
        lassign [lrange $values $index $index+1] capacity usage
        incr index 2
        if {$capacity != 0 || $usage != 0} {
          $grid setCapacity $layer $i $j $capacity
          $grid setUsage $layer $i $j $usage
        }
      }
    }
  }

  # put back the global routes
  foreach {net entries} $guides {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $entries {
      lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
}
