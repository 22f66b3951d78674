# Supply feed points under the chip's bumps

# The chip feeds each rail through bumps on a 54 x 50 um grid, VDD columns from
# x = 31.12 um and VSS columns 18.4 um east of them, rows from y = 35 um, each
# bump on a 16 um square pad. A bump is modelled as the M9 strap segments of
# its rail under the pad, given to sign-off as points 1.6 um apart along each
# strap.
# Usage: openroad -exit -no_init bump_sources.tcl with DB set to a database
# that holds the grid. Prints the [power] sources lines of the sign-off
# configuration.

set pad 16.0
set step 1.6
set columns {VDD 31.12 VSS 49.52}
set pitch_x 54.0
set rows {35.0 85.0 135.0}

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# collect the M9 straps of each rail
foreach {rail first} $columns {
  set straps {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $rail"
  }

  # place points on the straps under each pad
  set points {}
  for {set x $first} {$x + $pad / 2 <= [$die xMax] / double($dbu)} {set x [expr {$x + $pitch_x}]} {
    foreach y $rows {
      set found 0
      foreach strap [lsort -unique $straps] {
        lassign $strap left right
        if {$left < $x - $pad / 2 || $right > $x + $pad / 2} {
          continue
        }
        set found 1
        set center [expr {($left + $right) / 2.0}]
        for {set along [expr {$y - $pad / 2 + $step / 2}]} {$along < $y + $pad / 2} {set along [expr {$along + $step}]} {
          lappend points [format {["M9", %.2f, %.2f]} $center $along]
        }
      }
      if {!$found} {
        error "no $rail strap under the pad at ($x, $y)"
      }
    }
  }
  puts "sources.$rail = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
