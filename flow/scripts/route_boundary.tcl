# Kept wires that end on a pin at a gcell line

# Unroute such nets before an incremental route, so that the router lays
# them anew from their access points. The router splits its wires where a
# worker's box ends, on a gcell line, and a kept wire read back from the
# database can end there over a pin whose access points lie just across the
# line (u_csc.low_product[34]$_DFF_P_/D on run 27's block: the M2 wire ends at
# x = 160.740 um, the pin's preferred access point is at 160.749 um). A later
# search-and-repair worker whose box ends on that line takes the pin in from
# the wire's end, finds none of its access points inside, and the route stops
# with DRT-1231.

# find nets with a wire point on a gcell line inside one of their pins or ports
proc boundary_pin_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "route_boundary: the block has no gcell grid"
  }
  foreach axis {x y} method {getGridX getGridY} {
    set lines_$axis {}
    foreach line [$grid $method] {
      dict set lines_$axis $line 1
    }
    if {[dict size [set lines_$axis]] < 2} {
      error "route_boundary: the gcell grid has no $axis lines"
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$boxes eq {}} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } else {
        continue
      }
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return $found
}

# destroy their wires
proc unroute_boundary_pins {block} {
  set nets [boundary_pin_nets $block]
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_boundary: [dict size $nets] nets with a wire end on a gcell line over a pin, unrouted"
  return [dict size $nets]
}
