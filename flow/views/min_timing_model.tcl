# The minimum-delay view of a timing model: the earliest clock to output, for
# the chip's hold checks.
#
# write_timing_model gives each output one clock-to-output arc for each
# launching clock edge, from the latest arrival at the output. Its table over
# the output's load is that arrival plus the output driver's delay at each
# load less its delay at the output's own load. min_timing_model::write
# copies the model with each clock-to-output table moved by the earliest less
# the latest arrival of the same output, clock edge and output edge, which is
# the table that write_timing_model would write from the earliest arrival.
# Setup and hold arcs, the clock tree paths, output slews and pin
# capacitances stay as the model has them. The chip reads the copy for its
# minimum-delay analysis (read_liberty -min) and the model for its
# maximum-delay analysis (read_liberty -max).
#
# The arrivals are measured in the model's own session, in the conditions in
# which write_timing_model measures them: the constraints read without port
# delays, derates and port loads (min_timing_model::read_constraints), so
# that each latest arrival equals the model's table at the output's own
# capacitance; the copy is not written when one differs by more than
# 0.01 ps.
source [file join [file dirname [info script]] port_timing.tcl]

namespace eval min_timing_model {
  variable set_aside {set_input_delay set_output_delay set_timing_derate set_load}
}

# Source an SDC file without the commands whose effect write_timing_model
# sets aside while it writes; the model is the same with or without them
proc min_timing_model::read_constraints {path} {
  variable set_aside
  foreach command $set_aside {
    rename ::$command ::min_timing_model::kept_$command
    proc ::$command {args} {}
  }
  set status [catch {uplevel #0 [list source $path]} message options]
  foreach command $set_aside {
    rename ::$command {}
    rename ::min_timing_model::kept_$command ::$command
  }
  return -options $options $message
}

# The value of a one-axis table at a load, linear between its points
proc min_timing_model::table_at {axis values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 1}]
  set index 1
  while {$index < $last && [lindex $axis $index] < $load} {
    incr index
  }
  set x0 [lindex $axis [expr {$index - 1}]]
  set x1 [lindex $axis $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc min_timing_model::numbers {text} {
  return [lmap word [split [string map {" " ""} $text] ,] {
    if {$word eq ""} continue
    expr {double($word)}
  }]
}

# Write the minimum-delay copy of MODEL to MIN_MODEL as library LIBRARY_NAME;
# returns the largest spread between latest and earliest, in ps, and its output
proc min_timing_model::write {model min_model library_name} {
  # Clock name of each clock port
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      if {[dict exists $port_clocks $port]} {
        error "min_timing_model: port $port has more than one clock"
      }
      dict set port_clocks $port [get_name $clock]
    }
  }
  set arrivals [port_timing::output_arrivals]

  set input [open $model]
  set lines [split [read $input] \n]
  close $input
  if {![regexp -line {^\s*time_unit\s*:\s*"1ps"\s*;} [join $lines \n]]} {
    error "min_timing_model: $model has a time unit other than 1ps"
  }
  set written {}
  set moved 0
  set spread {0.0 ""}
  set pin ""
  set capacitance 0.0
  set related ""
  set type ""
  set table ""
  set axis {}
  foreach line $lines {
    if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
      set line "$head$library_name$tail"
    } elseif {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(.+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> group]} {
      set table [expr {$group eq "cell_rise" ? "rise" : $group eq "cell_fall" ? "fall" : ""}]
      set axis {}
    } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> text]} {
      set axis [numbers $text]
    } elseif {[regexp {^(\s*values\(")(.*)("\);.*)$} $line -> head text tail]
              && $type in {rising_edge falling_edge} && $table ne ""} {
      if {![dict exists $port_clocks $related]} {
        error "min_timing_model: $pin: related pin $related is no clock port"
      }
      set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set key [list $pin [dict get $port_clocks $related] $clock_edge $table]
      if {![dict exists $arrivals $key]} {
        error "min_timing_model: no arrival at $pin from $related $clock_edge, $table"
      }
      lassign [dict get $arrivals $key] latest earliest
      set latest [expr {$latest * 1e12}]
      set earliest [expr {$earliest * 1e12}]
      set values [numbers $text]
      set at [table_at $axis $values $capacitance]
      if {abs($at - $latest) > 0.01} {
        error [format "min_timing_model: %s %s from %s %s: the model gives %.3f ps at %.4f fF, the session's\
          latest arrival is %.3f ps; the constraints differ from write_timing_model's conditions" \
          $pin $table $related $clock_edge $at $capacitance $latest]
      }
      set line $head[join [lmap value $values {format %.5f [expr {$value + $earliest - $latest}]}] ,]$tail
      incr moved
      if {$latest - $earliest > [lindex $spread 0]} {
        set spread [list [expr {$latest - $earliest}] $pin]
      }
    }
    lappend written $line
  }
  if {$moved != [dict size $arrivals]} {
    error "min_timing_model: moved $moved clock-to-output tables of $model, the session has [dict size $arrivals]\
      output arrivals"
  }
  set output [open $min_model w]
  puts -nonewline $output [join $written \n]
  close $output
  puts [format "min_timing_model: %d clock-to-output tables of %s moved to the earliest arrival in %s;\
    the largest spread %.2f ps (%s)" $moved [file tail $model] [file tail $min_model] {*}$spread]
  return $spread
}
