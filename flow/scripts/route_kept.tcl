# Kept wires for ECO routing

# Make every signal net that keeps its wire a special net, with one special
# box for each shape of that wire, so that detailed_route routes only the
# open nets and sees the kept wires as fixed metal. Each wire is detached and
# kept as it is for release_kept_nets, so nothing is rebuilt from shapes.
# The router's own pin access stops with DRT-0300 on a held block, so
# pin_access must run in an earlier session and detailed_route takes
# -no_pin_access. No other router command may run in the session before the
# hold, since detailed_route then routes the design it read first. Release
# the nets before the database is written, also after a failed route.
# A net with a shape in one of the areas of near (from changed_areas) stays
# a signal net, so that the router can still move its wire where a new or
# moved cell clashes with it: the route reports no violation between a held
# wire and a cell.
# Returns the held nets, each followed by its wire and its global routes.
proc hold_kept_nets {block {near {}}} {
  set tech [$block getTech]

  # index the widths of the non-default rules
  # odb::dbTechLayerRule_getTechLayerRule fails to pick its overload from
  # Tcl, so the rule operands of a wire are looked up by id here.
  set rule_widths {}
  foreach {scope rules} [list block [$block getNonDefaultRules] tech [$tech getNonDefaultRules]] {
    foreach ndr $rules {
      foreach layer [$tech getLayers] {
        if {[set rule [$ndr getLayerRule $layer]] ne "NULL"} {
          dict set rule_widths $scope[$rule getId] [$rule getWidth]
        }
      }
    }
  }

  set held {}
  set boxes 0
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL" || [llength [$net getSWires]] > 0} {
      continue
    }

    # leave clock nets and nets with a wider spacing rule as signal nets
    # As special boxes their wires would get the default spacing only.
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      incr left
      continue
    }
    set shapes {}

    # walk the wire codes as dbWireShapeItr does, which Tcl does not wrap
    # The codes are those of dbWireOpcode.h: 0 path, 1 short, 2 junction,
    # 3 rule, 4 x, 5 y, 6 colinear point, 7 block via, 8 tech via, 13 virtual
    # wire and 14 patch. The top bit flags an extension, the exit layer of a
    # via or a block rule.
    array unset points
    set layer NULL
    set half 0
    set has_rule 0
    set count 0
    lassign {0 0 0 0} x y ext has_ext
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      set first $index
      set opcode [$wire getOpcode $index]
      set code [expr {$opcode & 0x1f}]
      set data [$wire getData $index]
      set segment 0
      set rect {}
      switch $code {
        0 - 1 - 13 {
          set layer [odb::dbTechLayer_getTechLayer $tech $data]
          set count 0
          set half [expr {[$layer getWidth] / 2}]
        }
        2 {
          lassign $points($data) x y layer
          lassign {0 0 0} ext has_ext count
          set half [expr {[$layer getWidth] / 2}]
        }
        3 {
          set half [expr {[dict get $rule_widths [expr {$opcode & 0x80 ? "block" : "tech"}]$data] / 2}]
          set has_rule 1
        }
        4 - 5 {
          if {$code == 5} {
            lassign [list $x $data] next_x next_y
            incr count
          } elseif {$count == 0} {
            set next_x $data
            set next_y [$wire getData [incr index]]
            set opcode [$wire getOpcode $index]
          } else {
            lassign [list $data $y] next_x next_y
          }
          lassign {0 0} next_ext has_next_ext
          if {$opcode & 0x80} {
            set next_ext [$wire getData [incr index]]
            set has_next_ext 1
          }
          if {$code == 5 || [incr count] > 1} {
            set segment 1
            set across $half
            set wrong [expr {$code == 4 ? "VERTICAL" : "HORIZONTAL"}]
            if {!$has_rule && [$layer getDirection] eq $wrong} {
              set across [expr {[$layer getWrongWayWidth] / 2}]
            }
          } else {
            lassign [list $next_x $next_y $next_ext $has_next_ext] x y ext has_ext
          }
        }
        6 {
          incr count
          if {$opcode & 0x80} {
            lassign [list $data 1] ext has_ext
          } elseif {$has_ext} {
            lassign {0 0} ext has_ext
          } elseif {$count > 1} {
            set segment 1
            set across $half
            lassign [list $x $y 0 0] next_x next_y next_ext has_next_ext
          }
        }
        7 - 8 {
          if {$code == 7} {
            set via [odb::dbVia_getVia $block $data]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $data]
          }
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
          if {!$has_rule} {
            set half [expr {[$layer getWidth] / 2}]
          }
          lassign {0 0} ext has_ext
          if {[$via getBBox] ne "NULL"} {
            lappend shapes [list via $via $x $y]
          }
        }
        14 {
          set rect [list [expr {$x + $data}] [expr {$y + [$wire getData [incr index]]}] \
            [expr {$x + [$wire getData [incr index]]}] [expr {$y + [$wire getData [incr index]]}]]
        }
      }

      # box the segment as dbShape::setSegment does
      if {$segment} {
        set start_ext [expr {$has_ext ? $ext : $half}]
        set end_ext [expr {$has_next_ext ? $next_ext : $half}]
        if {$next_x == $x} {
          set rect [list [expr {$x - $across}] 0 [expr {$x + $across}] 0]
          if {$next_y > $y} {
            lset rect 1 [expr {$y - $start_ext}]
            lset rect 3 [expr {$next_y + $end_ext}]
          } elseif {$next_y < $y} {
            lset rect 1 [expr {$next_y - $end_ext}]
            lset rect 3 [expr {$y + $start_ext}]
          } else {
            lset rect 1 [expr {$y - $across}]
            lset rect 3 [expr {$y + $across}]
          }
        } elseif {$next_y == $y} {
          set rect [list 0 [expr {$y - $across}] 0 [expr {$y + $across}]]
          if {$next_x > $x} {
            lset rect 0 [expr {$x - $start_ext}]
            lset rect 2 [expr {$next_x + $end_ext}]
          } else {
            lset rect 0 [expr {$next_x - $end_ext}]
            lset rect 2 [expr {$x + $start_ext}]
          }
        } else {
          error "route_kept: net [$net getName] has a diagonal segment at code $first"
        }
        lassign [list $next_x $next_y $next_ext $has_next_ext] x y ext has_ext
      }

      # add a box in a direction of even width
      # The router reads a box as a path of that width along its centre
      # line, so an odd width would move its edges. A box odd both ways
      # goes in as two boxes one unit narrower, which cover it exactly. The
      # shape is COREWIRE, since the router extends both ends of a box of
      # shape NONE by half its width.
      if {[llength $rect]} {
        lassign $rect x1 y1 x2 y2
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        if {$dy % 2 == 0 && ($dx % 2 || $dx >= $dy)} {
          set parts [list [list $x1 $y1 $x2 $y2 $odb::dbSBox_HORIZONTAL]]
        } elseif {$dx % 2 == 0} {
          set parts [list [list $x1 $y1 $x2 $y2 $odb::dbSBox_VERTICAL]]
        } else {
          set parts [list [list $x1 $y1 $x2 [expr {$y2 - 1}] $odb::dbSBox_HORIZONTAL] \
            [list $x1 [expr {$y1 + 1}] $x2 $y2 $odb::dbSBox_HORIZONTAL]]
        }
        foreach part $parts {
          lappend shapes [list box $layer {*}$part]
        }
      }

      for {} {$first <= $index} {incr first} {
        set points($first) [list $x $y $layer]
      }
    }

    # leave the net a signal net if it passes a changed cell
    if {[shapes_near $shapes $near]} {
      incr left
      continue
    }

    # add the special boxes
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape kind layer x1 y1 x2 y2 direction
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
      }
      incr boxes
    }

    # keep the wire and the global routes aside
    # The router stops with DRT-0218 on the guides of a special net, since
    # it gives such a net no pins to connect them to.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $guides
  }
  puts "route_kept: [expr {[llength $held] / 3}] nets held as special nets, $boxes boxes, $left clock nets and nets near changed cells left as signal nets"
  return $held
}

# Index the areas around the cells that have a pin on an open net, which are
# the new, moved and resized cells, grown by margin, in square buckets.
proc changed_areas {block margin bucket} {
  set areas [dict create bucket $bucket]
  set cells 0
  foreach inst [$block getInsts] {
    set changed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        set changed 1
        break
      }
    }
    if {!$changed} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x1 y1 x2 y2
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        dict lappend areas $column,$row $area
      }
    }
  }
  puts "route_kept: $cells changed cells"
  return $areas
}

# Tell whether any shape overlaps an area of near.
proc shapes_near {shapes near} {
  if {![dict size $near]} {
    return 0
  }
  set bucket [dict get $near bucket]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set box [$via getBBox]
      lassign [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] x1 y1 x2 y2
    } else {
      lassign $shape kind layer x1 y1 x2 y2
    }
    for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
        if {![dict exists $near $column,$row]} {
          continue
        }
        foreach area [dict get $near $column,$row] {
          lassign $area low_x low_y high_x high_y
          if {$x1 < $high_x && $x2 > $low_x && $y1 < $high_y && $y2 > $low_y} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Turn the held nets back into signal nets with their own wires and global
# routes. A wire that the router gave a held net is replaced and counted, and
# the count is returned. The route reports no violation between a held wire
# and a cell or another held wire, so the block is checked after the release.
proc release_kept_nets {held} {
  set replaced 0
  foreach {net wire guides} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      incr replaced
    }
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  puts "route_kept: [expr {[llength $held] / 3}] nets released, $replaced routed while held"
  return $replaced
}
