# Liberty timing model of the routed block at one corner, and its
# minimum-delay view with the earliest clock to output (min_timing_model.tcl)
source [file join [file dirname [info script]] generated.tcl]
source [file join [file dirname [info script]] min_timing_model.tcl]
source [file join [file dirname [info script]] load.tcl]
if {[llength $corners] != 1} {
  error "views: a timing model is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
set mode $::env(VIEWS_MODE)

# The mode's SDC less the driving cells of the clock ports, which
# write_timing_model would count into every arc. It is read without the port
# delays, derates and port loads, which write_timing_model sets aside while
# it writes, so that the session's own arrivals are those of the model
set input [open [file join $::env(VIEWS_DIR) $name.$mode.sdc]]
set constraints [read $input]
close $input
set clock_ports {}
foreach {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $constraints] {
  lappend clock_ports $port
}
set clock_ports [lsort -unique $clock_ports]
set kept {}
set dropped 0
foreach line [split $constraints \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
puts "views: driving cells left out on $dropped of the clock ports $clock_ports"
set model_sdc [file join $::env(VIEWS_DIR) work $name.$mode.$corner.model.sdc]
set output [open $model_sdc w]
puts $output [join $kept \n]
close $output
min_timing_model::read_constraints $model_sdc

# Propagated clocks from the clock ports
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set library [file join $::env(VIEWS_DIR) $name.$corner.lib]
set min_library [file join $::env(VIEWS_DIR) $name.$corner.min.lib]
file delete $min_library
write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $library
min_timing_model::write $library $min_library ${name}_${corner}_min
mark_generated $library write_timing_model.tcl /* ", corner $corner, mode $mode" " */"
mark_generated $min_library write_timing_model.tcl /* \
  ", corner $corner, mode $mode: the earliest clock to output, for minimum-delay analysis" " */"
