# DMS port figures of a timing model in a wrapper

set started [clock seconds]
source flow/scripts/views_ports.tcl

# read the block's clocks and boundary
set boundary {}
set file [open $::env(VIEWS_BLOCK)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] in {clock drive load library}} {
    lappend boundary $fields
  }
}
close $file

# read the model and the driving cells
read_liberty $::env(VIEWS_LIBERTY)
foreach fields [lsearch -all -inline -index 0 $boundary library] {
  read_liberty [lindex $fields 1]
}
set cells {}
foreach library [get_libs *] {
  if {[get_property $library filename] eq $::env(VIEWS_LIBERTY)} {
    set cells [get_lib_cells -quiet [get_name $library]/dms]
  }
}
if {[llength $cells] != 1} {
  error "views: [llength $cells] cells named dms in $::env(VIEWS_LIBERTY)"
}

# wrap the model in a top with a port for each of its pins
set buses {}
foreach pin [get_lib_pins -of_objects $cells] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } elseif {![dict exists $buses $name]} {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper [file rootname $::env(VIEWS_OUT)].v
set file [open $wrapper w]
puts $file "module dms_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  dms u_dms ([join $connections {, }]);"
puts $file endmodule
close $file
read_verilog $wrapper
link_design dms_top

# set the block's clocks, driving cells and loads
# Each port takes an input or output delay from each clock, so that every
# model arc is timed, and the clocks are asynchronous to each other, so that
# no path is timed across them.
foreach fields $boundary {
  switch [lindex $fields 0] {
    clock {
      lassign $fields kind name period rise fall
      create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports [lrange $fields 5 end]]
    }
    drive {
      set_driving_cell {*}[lindex $fields 2] [get_ports [lindex $fields 1]]
    }
    load {
      set_load {*}[lindex $fields 2] [get_ports [lindex $fields 1]]
    }
  }
}
if {![llength [all_clocks]]} {
  error "views: no clock in $::env(VIEWS_BLOCK)"
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [all_clocks] { list -group $clock }]]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# time the ports
port_figures $::env(VIEWS_OUT)
puts "views: port figures of $::env(VIEWS_LIBERTY) written after [expr {[clock seconds] - $started}] s"
