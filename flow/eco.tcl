# Timing ECO on the routed database: hold and setup repair on extracted
# parasitics, then incremental routing of the nets that changed. Runs in the
# flow variant "eco" on a copy of the routed database, which it overwrites.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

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
global_route -start_incremental

# clk_axi balance on the routed clock trees: one buffer of the chain is
# taken out or added to measure its step, then the chain is set to the
# length that the step gives
source $::env(FLOW_DIR)/clock_balance.tcl
set balance_nets {}
lassign [clock_offsets] slow_offset fast_offset
puts [format "eco: clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF on extracted wires" \
  $slow_offset $fast_offset]

# The chain's own wires change, so the steps are measured on estimates
estimate_parasitics -placement
lassign [clock_offsets] slow_offset fast_offset
puts [format "eco: clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF on estimates, %d balance buffers" \
  $slow_offset $fast_offset [llength [balance_chain]]]
if {max(abs($slow_offset), abs($fast_offset)) > $::balance_limit_ps / 2} {
  if {$slow_offset < 0} {
    lappend balance_nets {*}[remove_balance_buffers 1]
    set sign -1
  } else {
    add_balance_buffers 1
    set sign 1
  }
  estimate_parasitics -placement
  lassign [clock_offsets] slow_one fast_one
  set slow_step [expr {$sign * ($slow_offset - $slow_one)}]
  set fast_step [expr {$sign * ($fast_offset - $fast_one)}]
  set change [balance_change $slow_one $fast_one $slow_step $fast_step]
  if {$change > 0} {
    add_balance_buffers $change
  } elseif {$change < 0} {
    lappend balance_nets {*}[remove_balance_buffers [expr {-$change}]]
  }
  estimate_parasitics -placement
  lassign [clock_offsets] slow_offset fast_offset
  puts [format "eco: balance step %.1f ps SS, %.1f ps FF; now %.1f ps SS, %.1f ps FF, %d balance buffers (estimated wires)" \
    $slow_step $fast_step $slow_offset $fast_offset [llength [balance_chain]]]
}

# Repair on the extracted wires again
extract_parasitics -ext_model_file $::env(RCX_RULES)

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
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "\nAfter the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
