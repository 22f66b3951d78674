# Kit ECO placement locks

# Name one cell's master, origin and orientation.
proc place_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Note the place of every placed cell but fill, by name.
proc note_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [place_state $inst]
    }
  }
  return $places
}

# Lock the cells that keep their places for the legalizer.
# The sign-off's [frozen] table holds every placed cell in place but the
# logic cells (the pattern logic) and those that its except list names. A
# cell whose master and place are unchanged is locked whatever its nets,
# since run 19 moved hold buffer hold9799 once a new buffer had changed its
# net. A cell of another name made wider is put back at its origin, which
# swapMaster shifts on a mirrored cell, and locked there, since run 19 moved
# 14 clock-tree load cells made INVx2 from INVx1. The logic cells under its
# new footprint are freed for the legalizer to move. Where another locked
# cell of a kept name stands under it, the wider cell itself is left to the
# legalizer, since no placement keeps both.
# Returns the locked cells, the freed logic cells and the displaced cells.
proc lock_kept_cells {block places logic} {
  set locked {}
  set grown {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] master x y orient
    if {[$inst getOrient] ne $orient} {
      continue
    }
    set same [expr {[[$inst getMaster] getName] eq $master}]
    if {!$same && [string match $logic $name]} {
      continue
    }
    if {!$same} {
      $inst setLocation $x $y
      lappend grown $inst
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x == $x && $now_y == $y} {
      dict set locked $name $inst
    }
  }

  # index the locked and the fixed cells by row
  set rows {}
  set fixed {}
  dict for {name inst} $locked {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
      dict set fixed [$inst getName] 1
    }
  }

  # free the logic cells under each wider cell, or displace the wider cell
  set freed {}
  set displaced {}
  foreach inst $grown {
    set box [$inst getBBox]
    set own [$inst getName]
    set under {}
    set blocked 0
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry low high name
      if {$name eq $own || $high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {![dict exists $locked $name] && ![dict exists $fixed $name]} {
        continue
      }
      if {[string match $logic $name]} {
        lappend under $name
      } else {
        set blocked 1
      }
    }
    if {$blocked} {
      dict unset locked $own
      lappend displaced $own
    } else {
      foreach name $under {
        dict unset locked $name
        dict set freed $name 1
      }
    }
  }
  dict for {name inst} $locked {
    $inst setPlacementStatus LOCKED
  }
  return [list [dict values $locked] [dict keys $freed] $displaced]
}

# Place the locked cells again after legalization.
proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Return the cells that no longer stand at their noted origin and
# orientation, each with its noted and its present place, and those that
# are gone, leaving out the names that match any of the patterns.
proc moved_kept_cells {block places patterns} {
  set moved {}
  dict for {name state} $places {
    set excepted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set excepted 1
        break
      }
    }
    if {$excepted} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved "$name (removed)"
      continue
    }
    lassign $state master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved "$name ($x $y $orient to $now_x $now_y [$inst getOrient])"
    }
  }
  return $moved
}
