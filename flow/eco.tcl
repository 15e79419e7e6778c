# Timing ECO on the routed database: hold and setup repair on extracted
# parasitics, then incremental routing of the nets that changed. Runs in the
# flow variant "eco" on a copy of the routed database, which it overwrites.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics from the routed wires. extract_parasitics alone leaves the
# timer on its estimates: the extracted network reaches it through SPEF, as
# in the flow's final report, and then serves both corners
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
extract_routed

puts "\nBefore the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# Nets and cells as they are now, to find the ones the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
# The same capacity by layer as the flow's global route
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -start_incremental

# clk_axi balance on the routed clock trees: the offset is the one on the
# extracted wires; one buffer of the chain is taken out or added to measure
# its step on estimated wires (the chain's new wires are not routed yet), and
# the chain is set to the length that this step gives for the extracted offset
source $::env(FLOW_DIR)/clock_balance.tcl
set balance_nets {}
lassign [clock_offsets] slow_offset fast_offset
puts [format "eco: clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF on extracted wires, %d balance buffers" \
  $slow_offset $fast_offset [llength [balance_chain]]]
if {max(abs($slow_offset), abs($fast_offset)) > $::balance_limit_ps / 2} {
  estimate_parasitics -placement
  lassign [clock_offsets] slow_estimate fast_estimate
  if {$slow_offset < 0} {
    lappend balance_nets {*}[remove_balance_buffers 1]
    set sign -1
  } else {
    add_balance_buffers 1
    set sign 1
  }
  estimate_parasitics -placement
  lassign [clock_offsets] slow_one fast_one
  set slow_step [expr {$sign * ($slow_estimate - $slow_one)}]
  set fast_step [expr {$sign * ($fast_estimate - $fast_one)}]
  set slow_offset [expr {$slow_offset - $sign * $slow_step}]
  set fast_offset [expr {$fast_offset - $sign * $fast_step}]
  set change [balance_change $slow_offset $fast_offset $slow_step $fast_step]
  if {$change > 0} {
    add_balance_buffers $change
  } elseif {$change < 0} {
    lappend balance_nets {*}[remove_balance_buffers [expr {-$change}]]
  }
  set slow_offset [expr {$slow_offset - $change * $slow_step}]
  set fast_offset [expr {$fast_offset - $change * $fast_step}]
  puts [format "eco: balance step %.1f ps SS, %.1f ps FF; expected %.1f ps SS, %.1f ps FF with %d balance buffers" \
    $slow_step $fast_step $slow_offset $fast_offset [llength [balance_chain]]]
}

# Repair on the extracted wires again
extract_routed

# Existing cells stay where they are; only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Slew and capacitance on the routed wires: long nets such as the clock
# gates' test enable were buffered on placement estimates
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_pin_swap -skip_gate_cloning -verbose

# The same padding as the flow's own legalisations
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Rip up the wires of every net whose pins changed, moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]
      || [dict exists $touched $name] || $name in $balance_nets} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# The routing layers are the database's, as set at the floorplan
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch, whose old wires block the pin. The wires
# of the nets on such pins are destroyed and the route is run again, up to
# three times; any other error ends the script.
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$pins eq {} || $round > 3} {
      error "eco: detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is no instance pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: route round $round stopped on $pin; wires of [$net getName] destroyed"
    }
  }
}

route_eco $route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  route_eco $route_args
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

extract_routed
puts "\nAfter the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: database written"
