# Kit update cell choice

# Tell whether a cell may still be used after the update.
proc allowed {name} {
  global banned dont_use
  if {[dict exists $banned $name]} {
    return 0
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Read a cell's drive from its name: xp5 as 0.5, x1p5 as 1.5.
proc drive {name} {
  if {![regexp {x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_} $name -> whole part]} {
    return 0.0
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0.0 : "0.$part")}]
}

# List the allowed sizes of each family and flavour in families.
proc list_families {} {
  global families
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_(L|R|SL)$} $name -> base flavour] && [allowed $name]} {
        dict lappend families $base/$flavour [list [drive $name] $name]
      }
    }
  }
}

# Pick the smallest allowed cell of a family with at least the given drive,
# else its largest, in the flavour given or else in LVT.
proc pick {base flavour {at_least 0.0}} {
  global families
  foreach vt [list $flavour L] {
    if {![dict exists $families $base/$vt]} {
      continue
    }
    set sizes [lsort -real -index 0 [dict get $families $base/$vt]]
    foreach entry $sizes {
      if {[lindex $entry 0] >= $at_least} {
        return [lindex $entry 1]
      }
    }
    return [lindex $sizes end 1]
  }
  error "eco_kit: no allowed $base cell in $flavour or L"
}

# Return a cell's sorted input pins and the function of its one output,
# both from the Liberty.
proc cell_function {name} {
  global functions
  if {[info exists functions($name)]} {
    return $functions($name)
  }
  set cell [lindex [get_lib_cells */$name] 0]
  if {$cell eq ""} {
    error "eco_kit: $name is in no Liberty"
  }
  set inputs {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input { lappend inputs [get_full_name $pin] }
      output { lappend outputs [get_full_name $pin] [sta::LibertyPort_function $pin] }
    }
  }
  if {[llength $outputs] != 2} {
    error "eco_kit: $name has [expr {[llength $outputs] / 2}] outputs"
  }
  set functions($name) [list [lsort $inputs] {*}$outputs]
  return $functions($name)
}

# Evaluate a Liberty function on a dict of pin values.
proc evaluate {function values} {
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  return [expr [string map {* && + ||} $expression]]
}

# Break a banned and-or cell into allowed ones of the same function.
# Returns a list of {family inputs output}, whose inputs name the cell's
# pins or earlier outputs (n1, n2 ...), and whose last entry drives Y.
# AO and OA cells are read as groups of inputs (AO221 is two pairs and a
# single input), the series cells (A2O1A1I) as a chain of steps.
proc decompose {name pins} {
  set plan {}
  set count 0
  if {[regexp {^(AO|OA)(I?)(\d+)x} $name -> kind invert groups]} {
    lassign [dict get {AO {AND OR} OA {OR AND}} $kind] inner outer

    # name the pins of each group
    set terms {}
    foreach size [split $groups ""] letter {A B C D} {
      if {$size eq ""} {
        break
      }
      if {$size == 1} {
        set term [expr {$letter in $pins ? $letter : "${letter}1"}]
      } else {
        set term {}
        for {set k 1} {$k <= $size} {incr k} {
          lappend term $letter$k
        }
      }
      foreach pin $term {
        if {$pin ni $pins} {
          error "eco_kit: $name has no pin $pin"
        }
      }
      lappend terms $term
    }

    # fold each group of three into one net
    set pairs {}
    set singles {}
    foreach term $terms {
      switch [llength $term] {
        1 { lappend singles $term }
        2 { lappend pairs $term }
        3 {
          lappend plan [list ${inner}3 $term n[incr count]]
          lappend singles n$count
        }
        default { error "eco_kit: $name has a group of [llength $term]" }
      }
    }

    # merge terms until one cell can take the rest
    while {[llength $pairs] + [llength $singles] > 2 && !([llength $pairs] == 0 && [llength $singles] == 3)} {
      incr count
      if {[llength $pairs] >= 2} {
        set pairs [lassign $pairs first second]
        lappend plan [list ${kind}22 [concat $first $second] n$count]
      } elseif {[llength $singles] >= 2} {
        set singles [lassign $singles first second]
        lappend plan [list ${outer}2 [list $first $second] n$count]
      } else {
        set pairs [lassign $pairs first]
        set singles [lassign $singles second]
        lappend plan [list ${kind}21 [concat $first $second] n$count]
      }
      lappend singles n$count
    }

    # end on the output cell
    set negate [expr {$invert eq "I" ? "N" : ""}]
    switch [llength $pairs]/[llength $singles] {
      2/0 { lappend plan [list ${kind}${invert}22 [concat {*}$pairs] Y] }
      1/1 { lappend plan [list ${kind}${invert}21 [concat {*}$pairs $singles] Y] }
      1/0 { lappend plan [list ${negate}${inner}2 [lindex $pairs 0] Y] }
      0/2 { lappend plan [list ${negate}${outer}2 $singles Y] }
      0/3 { lappend plan [list ${negate}${outer}3 $singles Y] }
      default { error "eco_kit: $name leaves [llength $pairs] pairs and [llength $singles] inputs" }
    }
    return $plan
  }

  if {[regexp {^((?:[AO]\d)+)(I?)x} $name -> chain invert]} {
    set steps {}
    set letters {B C D E F}
    foreach token [lrange [regexp -all -inline {[AO]\d} $chain] 1 end] {
      if {[string index $token 1] != 1} {
        error "eco_kit: $name has a step of [string index $token 1] inputs"
      }
      set letters [lassign $letters letter]
      lappend steps [list [dict get {A AND O OR} [string index $token 0]] $letter]
    }
    set first [string index $chain 0]
    if {[string index $chain 1] != 2 || [llength $steps] < 1} {
      error "eco_kit: cannot read the chain of $name"
    }
    set op [dict get {A AND O OR} $first]
    set steps [lassign $steps step]
    lassign $step next input
    set complex [dict get {AND AO OR OA} $op]
    set net n[incr count]
    if {$next eq $op} {
      set head [list ${op}3 [list A1 A2 $input] $net]
    } else {
      set head [list ${complex}21 [list A1 A2 $input] $net]
    }

    # take the last two steps into one inverting cell where they differ
    if {![llength $steps]} {
      set family [lindex $head 0]
      if {$invert eq "I"} {
        set family [expr {[string match *3 $family] ? "N$family" : [string map {21 I21} $family]}]
      }
      return [list [list $family [lindex $head 1] Y]]
    }
    lappend plan $head
    while {[llength $steps] > 2 || ([llength $steps] == 2 && ($invert ne "I" || [lindex $steps 0 0] eq [lindex $steps 1 0]))} {
      set steps [lassign $steps step]
      lassign $step op input
      lappend plan [list ${op}2 [list $net $input] [set net n[incr count]]]
    }
    if {[llength $steps] == 2} {
      lassign $steps step last
      set family [dict get {AND AOI21 OR OAI21} [lindex $step 0]]
      lappend plan [list $family [list $net [lindex $step 1] [lindex $last 1]] Y]
    } else {
      lassign [lindex $steps 0] op input
      lappend plan [list [expr {$invert eq "I" ? "N$op" : $op}]2 [list $net $input] Y]
    }
    return $plan
  }
  error "eco_kit: no way to break $name into allowed cells"
}

# Choose the cells of a plan in the banned cell's flavour, the output cell
# at its drive, and check the whole on every input against its Liberty.
proc plan_cells {name plan} {
  lassign [cell_function $name] pins output function
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
  set masters {}
  foreach gate $plan {
    lassign $gate family inputs net
    set master [pick $family $flavour [expr {$net eq "Y" ? [drive $name] : 0.0}]]
    lassign [cell_function $master] gate_pins gate_output
    if {[llength $gate_pins] != [llength $inputs] || $gate_output ne "Y"} {
      error "eco_kit: $master does not fit the plan $gate for $name"
    }
    lappend masters $master
  }
  for {set code 0} {$code < (1 << [llength $pins])} {incr code} {
    set values {}
    foreach pin $pins bit [lrange [split [format %016b $code] ""] end-[expr {[llength $pins] - 1}] end] {
      dict set values $pin $bit
    }
    set expected [evaluate $function $values]
    foreach gate $plan master $masters {
      lassign $gate family inputs net
      lassign [cell_function $master] gate_pins gate_output gate_function
      set gate_values {}
      foreach pin $gate_pins input $inputs {
        dict set gate_values $pin [dict get $values $input]
      }
      dict set values $net [evaluate $gate_function $gate_values]
    }
    if {[dict get $values Y] != $expected} {
      error "eco_kit: plan $plan for $name gives [dict get $values Y] for $values, its Liberty $expected"
    }
  }
  return $masters
}

# Find the LVT twin of a banned SLVT register, with the same pins, function
# and width. The flow's own dont-use list bars every scan flop and clock gate
# from repair, so only the kit's ban counts here.
proc lvt_twin {name} {
  global banned
  set twin [regsub {_SL$} $name _L]
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [dict exists $banned $twin] || [lrange [cell_function $twin] 0 2] ne [lrange [cell_function $name] 0 2]
      || [$master getWidth] != [[[ord::get_db] findMaster $name] getWidth]} {
    error "eco_kit: no allowed LVT twin $twin of $name with the same pins and width"
  }
  return $twin
}

# Find the smallest allowed inverter or buffer for a weak one, in its own
# flavour or else in LVT.
proc driver_target {name} {
  lassign [cell_function $name] pins output function
  set kind [string map {( "" ) "" " " ""} $function]
  if {![dict exists {A BUF !A INV} $kind]} {
    error "eco_kit: $name is neither a buffer nor an inverter ($function)"
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour
  set target [pick [dict get {A BUF !A INV} $kind] $flavour]
  if {[lrange [cell_function $target] 0 2] ne [lrange [cell_function $name] 0 2]} {
    error "eco_kit: $target does not have the pins and function of $name"
  }
  return $target
}
