# Layout boxes for the picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# write each instance by kind
# Fillers are left out because they cover every free site of the routed
# database (over 700,000 of them) and would hide the cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    set store [lindex [split [$inst getName] .] 0]
    puts $out "macro $corners $store"
    continue
  }
  set kind logic
  if {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set kind clock
    }
  }
  puts $out "$kind $corners"
}

# write the centre lines of the clock nets' routes
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        puts $out "wire $last $point [[$decoder getLayer] getName]"
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                             $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  $decoder -delete
}
close $out
