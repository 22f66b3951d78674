# Router access-point retry

# Unroute the nets that a failed detailed_route named for missing access
# points. An incremental route on a routed block can stop with DRT-1231 on
# pins of nets that the ECO never touched; with those nets unrouted as well,
# the next route finds the pins again.
proc unroute_no_access {block log_file} {
  set names {}
  set log [open $log_file]
  foreach line [split [read $log] "\n"] {
    if {![regexp {DRT-\d+} $line] || ![regexp -nocase {access point} $line]} {
      continue
    }
    foreach token [regexp -all -inline {[^\s(),]+} $line] {
      set token [string trimright $token .]
      dict set names $token 1
    }
  }
  close $log

  # collect the nets of each named pin, net or cell
  set nets {}
  foreach token [dict keys $names] {
    set net [$block findNet $token]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      continue
    }
    set split [string last / $token]
    set inst [$block findInst [expr {$split > 0 ? [string range $token 0 [expr {$split - 1}]] : $token}]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[dict size $nets] == 0} {
    error "route_access: no net found in the access-point messages of $log_file"
  }

  # destroy their wires
  set count 0
  dict for {name net} $nets {
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "route_access: [dict size $nets] nets named in $log_file, $count unrouted"
  return $count
}

# Destroy the wires of every signal net, so that detailed_route routes the
# whole block again on the global routes that the database keeps. An
# incremental detailed route on a routed block of this size does not work
# here: in run 15 its first pass read 976,581 violations at 30% (a full route
# reads 3,755 there) and it ended in a segmentation fault after 50 minutes.
# A net to route without global routes stops the stage.
proc unroute_every_net {block} {
  set count 0
  set no_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend no_guides [$net getName]
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  if {[llength $no_guides]} {
    error "route_access: [llength $no_guides] nets have no global routes, first [lrange $no_guides 0 4]"
  }
  puts "route_access: wires of $count nets destroyed"
  return $count
}
