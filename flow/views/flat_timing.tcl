# Flat port timing of the routed block at one corner, in the conditions that
# write_timing_model uses, for flow/views/check_timing_model.py.
#
# FLAT_SOURCE=signoff (in sta): sign-off's netlist, SPEF and Liberty of the
# corner from the sign-off folder FLAT_SIGNOFF. FLAT_SOURCE=estimated (in
# openroad): the views' database on placement estimates, for a database that
# is not routed yet.
#
# The mode's committed SDC is read as sign-off reads it, with the clock tree
# built, but without what write_timing_model sets aside or must not see: port
# delays, derates and clock source latency, and the clock ports' driving cells.
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set signoff_corner [dict get {slow SS typical TT fast FF} $corner]
# Liberty warning that the platform suppresses in the flow (openroad alone has the command)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

switch $::env(FLAT_SOURCE) {
  signoff {
    set folder $::env(FLAT_SIGNOFF)
    set script [file join $folder timing $mode $signoff_corner sta.tcl]
    set input [open $script]
    set text [read $input]
    close $input
    if {![regexp -line {^set ::so::libs \[list (.+)\]$} $text -> libraries] || ![llength $libraries]} {
      error "flat_timing: no Liberty list in $script"
    }
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog [file join $folder layout final.v]
    link_design douai_rop
    set spef [file join $folder parasitics $signoff_corner.spef]
    set input [open $spef]
    set header [read $input 4096]
    close $input
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
      error "flat_timing: no *DIVIDER in $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    puts "flat_timing: sign-off's $signoff_corner Liberty ([llength $libraries] files), netlist and SPEF from $folder"
  }
  estimated {
    set ::env(VIEWS_SESSION_CORNERS) $corner
    set ::env(VIEWS_PARASITICS) estimated
    source [file join [file dirname [info script]] load.tcl]
    puts "flat_timing: the views' $corner Liberty and $::env(VIEWS_ODB) on placement estimates"
  }
  default {
    error "flat_timing: FLAT_SOURCE is signoff or estimated, not $::env(FLAT_SOURCE)"
  }
}

# The SDC's commands that write_timing_model sets aside are left out, and the
# clock ports keep no driving cell; loads are kept, for the clock-to-output
# tables are compared at the SDC's load
namespace eval flat_timing {
  variable dropped {}
  variable loads {}
}
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_latency set_driving_cell set_load} {
  rename $command flat_timing::sta_$command
}
foreach command {set_input_delay set_output_delay set_timing_derate set_clock_latency} {
  proc $command {args} [format {dict incr flat_timing::dropped %s} $command]
}
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set clock_ports [port_timing::clock_ports]
  set kept [lmap port [get_ports $ports] {
    if {[get_full_name $port] in $clock_ports} { dict incr flat_timing::dropped set_driving_cell; continue }
    set port
  }]
  if {[llength $kept]} {
    flat_timing::sta_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
proc set_load {args} {
  flat_timing::sta_set_load {*}$args
  set cap [lindex $args end-1]
  foreach port [get_ports [lindex $args end]] {
    dict set flat_timing::loads [get_full_name $port] $cap
  }
}

set ::clock_tree_built 1
set here [pwd]
cd $::env(VIEWS_ROOT)
source constraints/$mode.sdc
cd $here
set_propagated_clock [all_clocks]
puts "flat_timing: left out of constraints/$mode.sdc: $flat_timing::dropped"

port_timing::write $::env(FLAT_OUT) $flat_timing::loads
