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
