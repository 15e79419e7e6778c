# Reading of a saved global route database on its own routes' parasitics:
# the clock nets whose register clock pins read over 55 ps (the larger of
# the slow and the fast corner), each with its driver, its loads, the
# spread of their locations and its global-route wire; saves nothing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] ../sixteenth_trial/read_common.tcl]
estimate_parasitics -global_routing
port_report "global route"

set dbu [$block getDbUnitsPerMicron]
set nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  if {$slew <= 55.0} continue
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
    dict set nets $name $slew
  }
}
puts "clock_net_read: [dict size $nets] clock nets with register clock pins over 55 ps"
set rows {}
dict for {name slew} $nets {
  lappend rows [list $name $slew]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row name slew
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] dx dy
  set xs {}
  set ys {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set driver_pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set driver_slew [expr {[get_property $driver_pin slew_max] * 1.0}]
  puts [format "net %s: worst pin %.1f ps, driver %s (%s) at (%.1f, %.1f) um, output %.1f ps, %d loads in x %.1f..%.1f y %.1f..%.1f um, layer %s" \
    $name $slew [$driver_inst getName] [[$driver_inst getMaster] getName] \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $driver_slew $loads \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
    [expr {[$net getNonDefaultRule] eq "NULL" ? "default rule" : "non-default rule"}]]
  report_wire_length -net $name -global_route -verbose
}
puts "clock_net_read: done"
