# Reads the hand-off netlist, one corner's SPEF and each mode's SDC as the
# chip's timer reads them: the netlist links with the corner's Liberty, the
# SPEF annotates every driver with a load, and each SDC reads with every name found, gives
# each clock a port, and gives every other port a -max and a -min delay.
#
# sta -no_splash -exit flow/views/check_reading.tcl, with VIEWS_LIBRARIES (the
# flow's Liberty lists), READ_CORNER, READ_NETLIST, and READ_SPEF or READ_SDC
# (one file or none)
set failures 0
proc report {passed what {detail ""}} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $what[expr {$detail eq "" ? "" : ": $detail"}]"
}

# Output of a command, with what it warned; an error stops the check
proc quietly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    puts $text
    error $message
  }
  return $text
}

# Whether a driver (an instance pin or an input port) reaches a load: an
# input pin or an output port on its net
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "check_reading: driver $name not found in the netlist"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

source $::env(VIEWS_LIBRARIES)
set corner_libraries [dict create \
  slow $flow(SLOW_LIB_FILES) \
  typical [concat $flow(TC_NLDM_LIB_FILES) $flow(ADDITIONAL_LIBS)] \
  fast $flow(FAST_LIB_FILES)]
foreach library [dict get $corner_libraries $::env(READ_CORNER)] {
  quietly {read_liberty $library}
}
read_verilog $::env(READ_NETLIST)
set text [quietly {link_design douai_rop}]
report [expr {![regexp {not found|[Ww]arning} $text]}] "netlist links with the corner's Liberty" [string trim $text]

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# Parasitics
if {[info exists ::env(READ_SPEF)] && $::env(READ_SPEF) ne ""} {
  set text [quietly {read_spef $::env(READ_SPEF)}]
  report [expr {![regexp {[Ww]arning} $text]}] "[file tail $::env(READ_SPEF)] reads without a warning" \
    [lindex [split [string trim $text] \n] 0]
  set text [quietly {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "check_reading: unread annotation report: $text"
  }
  # A driver whose output reaches no load has no wire to annotate: the
  # clock tree's dummy loads (clkload*, 957 on the routed database of run
  # ninth_full_pass) and spare tie cells. Sign-off requires every loaded
  # net annotated; those drivers are counted apart.
  set section ""
  set loaded {}
  set unloaded 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      if {[has_load $driver]} {
        lappend loaded $driver
      } else {
        incr unloaded
      }
    }
  }
  if {[llength $loaded] + $unloaded != $unannotated} {
    error "check_reading: $unannotated unannotated drivers reported, [expr {[llength $loaded] + $unloaded}] read"
  }
  report [expr {[llength $loaded] == 0 && $partial == 0}] \
    "[file tail $::env(READ_SPEF)] annotates every driver with a load" \
    "[llength $loaded] unannotated[expr {[llength $loaded] ? " ([lindex $loaded 0] first)" : ""}], $partial partially"
  puts "INFO  [file tail $::env(READ_SPEF)]: $unloaded drivers without a load, not annotated"
}

# Constraints
if {[info exists ::env(READ_SDC)] && [llength $::env(READ_SDC)] > 1} {
  error "check_reading: one SDC a session, not $::env(READ_SDC)"
}
foreach sdc [expr {[info exists ::env(READ_SDC)] ? $::env(READ_SDC) : {}}] {
  set name [file tail $sdc]
  set text [quietly {read_sdc $sdc}]
  set unmatched [regexp -all -line -inline {^.*not found.*$} $text]
  report [expr {![llength $unmatched]}] "$name: every name found in the netlist" \
    [expr {[llength $unmatched] ? "[llength $unmatched] not found, e.g. [lindex $unmatched 0]" : ""}]
  foreach line [regexp -all -line -inline {^.*[Ww]arning.*$} $text] {
    if {![string match "*not found*" $line]} {
      puts "INFO  $name: $line"
    }
  }

  set clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    lappend clock_ports {*}$sources
    lappend clocks "[get_name $clock] [format %g [get_property $clock period]] ps on [join $sources]"
  }
  set loose [lmap source $clock_ports {expr {[dict exists $ports $source] ? [continue] : $source}}]
  report [expr {[llength $clocks] && ![llength $loose]}] "$name: clocks on ports, [join $clocks {, }]" [join $loose]

  # Port delays as written: each command names its ports one by one. An
  # asynchronous input is bounded by set_max_delay -from it instead.
  set input [open $sdc]
  set lines [split [string map [list "\\\n" " "] [read $input]] \n]
  close $input
  set delays {}
  set bounded {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind options port]} {
      set sides [lmap {match side} [regexp -all -inline { -(min|max) } " $options "] {set side}]
      foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        dict set delays $port $kind $side 1
      }
    } elseif {[regexp {^set_max_delay .*-from (.*)$} $line -> from]} {
      set to [string first " -to " $from]
      if {$to >= 0} {
        set from [string range $from 0 $to]
      }
      lappend bounded {*}[lmap {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {set port}]
    }
  }
  set missing {}
  dict for {port direction} $ports {
    if {$port in $clock_ports || ($direction eq "input" && $port in $bounded)} continue
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    if {![dict exists $delays $port $kind min] || ![dict exists $delays $port $kind max]} {
      lappend missing $port
    }
  }
  report [expr {![llength $missing]}] "$name: -max and -min delay on every port but the clocks,\
    [llength [lsort -unique $bounded]] asynchronous inputs bounded by set_max_delay" \
    [expr {[llength $missing] ? "[llength $missing] without, e.g. [lrange $missing 0 3]" : ""}]
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of the reading checks failed"
exit [expr {$failures ? 1 : 0}]
