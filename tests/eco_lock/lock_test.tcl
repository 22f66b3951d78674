# Kit ECO legalization test

# The two edits that moved kept cells in run 19 are made on a placed
# database: kept-name INVx2 and BUFx2 cells made x4 at their origins, and a
# new buffer laid on a kept-name buffer that takes over its output net. With
# LOCK_MODE=kit the ECO's locking must keep every kept cell in place; with
# LOCK_MODE=none (the bad input) the legalizer must move some. LOCK_DB names
# the database and LOCK_CELLS the number of cells of each edit (12).
source flow/scripts/eco_lock.tcl
set movable {_*_}
set count [expr {[info exists ::env(LOCK_CELLS)] ? $::env(LOCK_CELLS) : 12}]

# Make both edits on the open database, and return the edited cells.
proc edit_cells {count} {
  global movable
  set db [ord::get_db]
  set block [ord::get_db_block]
  set wider {}
  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [string match $movable $name]} {
      continue
    }
    if {[llength $wider] < $count && [regexp {^(INV|BUF)x2_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
      if {![$inst swapMaster [$db findMaster ${kind}x4_$flavour]]} {
        error "lock_test: cannot swap $name to ${kind}x4_$flavour"
      }
      lappend wider $name
    } elseif {[llength $rewired] < $count && [regexp {^BUFx[0-9]+_} $master]} {
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] lock_test_buffer_[llength $rewired]]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block lock_test_net_[llength $rewired]]
      $output disconnect
      $output connect $new_net
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm Y] connect $net
      lappend rewired $name
    }
    if {[llength $wider] == $count && [llength $rewired] == $count} {
      break
    }
  }
  if {[llength $wider] < $count || [llength $rewired] < $count} {
    error "lock_test: found [llength $wider] cells to widen and [llength $rewired] to rewire, where $count of each are needed"
  }
  return [list $wider $rewired]
}

# edit, lock as LOCK_MODE says (kit: the ECO's locking; none: nothing
# locked, the bad input), legalize and report the kept cells that moved
read_db $::env(LOCK_DB)
set block [ord::get_db_block]
set places [note_places $block]
lassign [edit_cells $count] wider rewired
set locked {}
set freed {}
set displaced {}
switch $::env(LOCK_MODE) {
  kit {
    lassign [lock_kept_cells $block $places $movable] locked freed displaced
  }
  none {}
  default {
    error "lock_test: LOCK_MODE must be kit or none, not $::env(LOCK_MODE)"
  }
}
detailed_placement -max_displacement {20 20}
unlock_cells $locked
set moved [moved_kept_cells $block $places [list $movable {*}$displaced]]
puts "lock_test: mode $::env(LOCK_MODE), widened [llength $wider], rewired [llength $rewired], locked [llength $locked], freed [llength $freed], displaced [llength $displaced], moved [llength $moved]"
foreach cell [lrange $moved 0 9] {
  puts "lock_test: moved $cell"
}
