# Port timing of the loaded block as write_timing_model measures it, one line a figure:
#   setup|hold PORT CLOCK CLOCK_EDGE DATA_EDGE PS
#   clock_to_output PORT CLOCK CLOCK_EDGE OUTPUT_EDGE LATEST_PS EARLIEST_PS
#   load PORT FF
#   clock CLOCK PORT
# An input arrives at 0 with no clock. Its setup is the latest data arrival at a
# register less that register's clock arrival plus its setup time; its hold is
# the earliest clock arrival less the earliest data arrival plus the hold time.
# Clock to output counts from the clock edge at the clock port.

namespace eval port_timing {
  variable clock_ports {}
}

proc port_timing::ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc port_timing::ports {direction} {
  set found {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

proc port_timing::clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return [lsort -unique $names]
}

proc port_timing::edge_name {edge} {
  expr {[$edge transition] eq "^" || [$edge transition] eq "rise" ? "rise" : "fall"}
}

# Latest and earliest arrival at each output, by launching clock edge: a
# dictionary from {PORT CLOCK CLOCK_EDGE OUTPUT_EDGE} to {LATEST EARLIEST},
# in seconds after the clock edge
proc port_timing::output_arrivals {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set arrivals {}
  sta::worst_slack_cmd max
  foreach port [ports output] {
    set pin [sta::get_port_pin_error port $port]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach output_edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $output_edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
            $paths finish
            error "port_timing: unread path tag at [get_full_name $port]: [$path tag]"
          }
          if {$clock ni $clocks} continue
          set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
          set key [list $clock $clock_edge $output_edge $side]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key latest} $found {
      lassign $key clock clock_edge output_edge side
      if {$side ne "max"} continue
      set earliest [dict get $found [list $clock $clock_edge $output_edge min]]
      dict set arrivals [list [get_full_name $port] $clock $clock_edge $output_edge] [list $latest $earliest]
    }
  }
  return $arrivals
}

proc port_timing::outputs {out} {
  set count 0
  dict for {key times} [output_arrivals] {
    lassign $times latest earliest
    puts $out [join [list clock_to_output {*}$key [ps $latest] [ps $earliest]] \t]
    incr count
  }
  return $count
}

# Setup and hold of each input but the clocks, over every register that it
# reaches; one filtered search for each input and edge
proc port_timing::inputs {out} {
  variable clock_ports
  sta::set_use_default_arrival_clock 1
  set inputs {}
  foreach port [ports input] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
      set_input_delay 0 $port
    }
  }
  set count 0
  foreach port $inputs {
    set name [get_full_name $port]
    foreach data_edge {rise fall} {
      set margins {}
      foreach end [find_timing_paths -${data_edge}_from $port -path_delay min_max \
                     -group_path_count 10000000 -endpoint_path_count 1] {
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL" || $clock_edge eq ""} continue
        set side [$end min_max]
        set margin [expr {$side eq "max"
          ? [$end data_arrival_time] - [$end target_clk_delay] + [$end margin]
          : [$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
        set key [list [get_name [$clock_edge clock]] [edge_name $clock_edge] $side]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
      dict for {key margin} $margins {
        lassign $key clock clock_edge side
        puts $out [join [list [expr {$side eq "max" ? "setup" : "hold"}] $name $clock $clock_edge $data_edge \
          [ps $margin]] \t]
        incr count
      }
    }
  }
  foreach port $inputs {
    unset_input_delay $port
  }
  sta::set_use_default_arrival_clock 0
  return $count
}

proc port_timing::write {path loads} {
  variable clock_ports
  set clock_ports [clock_ports]
  set out [open $path w]
  dict for {port cap} $loads {
    puts $out [join [list load $port $cap] \t]
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts $out [join [list clock [get_name $clock] [get_full_name $source]] \t]
    }
  }
  set outputs [outputs $out]
  set inputs [inputs $out]
  close $out
  puts "port_timing: $outputs clock-to-output and $inputs setup and hold figures, clock ports $clock_ports"
}
