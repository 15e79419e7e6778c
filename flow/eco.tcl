# Timing ECO on the routed database, the flow's last change to the netlist.
# Runs in the flow variant "eco" on a copy of the routed database, which it
# overwrites, and ends with the line 'eco: database written'.
#
# Every figure comes from the routed wires, extracted as sign-off extracts
# them and annotated at the slow and the fast corner each
# (flow/eco_timing.tcl). In order:
#
#   1. the clk_axi balance chain is set on the extracted clock trees; the
#      clock buffers above late port registers move to a faster threshold
#      voltage (flow/eco_port_skew.tcl);
#   2. setup: a delay cell of the flow's own hold repair that sits on a
#      failing setup path (after the join of a long and a short path) is
#      taken out, and the hold delay that it gave is put back where the
#      short path leaves the long one (flow/hold_divergence.tcl, on the
#      endpoints that it served);
#   3. setup: cells on the paths still under the target move to a faster
#      threshold voltage of the same footprint (flow/eco_vt.tcl), which
#      keeps every wire;
#   4. slew: a delay cell that drives one load over a long wire is moved to
#      that load, so that the stronger cell ahead of it drives the wire;
#      what is left goes to the resizer's repair_design;
#   5. hold and setup repair by the resizer, only if a corner still fails;
#   6. the new and changed cells are legalized with the others locked,
#      only the nets whose pins changed are routed again, and the result is
#      extracted and reported.
#
# Run eco_trial (ECO_ROUTE=0, commit 3726ed8, on the routed database of run
# eighth_full_pass): 314 swaps (227 RVT to LVT, 87 LVT to SLVT; SLVT 7.38%
# to 7.45%) took setup at SS from -62.8 ps (28 endpoints) to +10.2 ps, slew
# pins at SS from 21 to 2 and at FF from 25 to 25 (worst 10.6 to 8.5 ps
# over); hold stayed at +18.2 ps (SS) and +5.0 ps (FF). Step 2 removed no
# cell there (RSZ-0026: 0 buffers removed of the 57 delay cells named), and
# that run's database lost the patch rectangles of its wires to the
# extractor, which now runs in a session of its own.
#
# ECO_DRY_RUN=1 stops before the legalization and writes nothing: the
# figures are then those of the extracted wires with the changed nets on
# placement estimates.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/eco_vt.tcl
source $::env(FLOW_DIR)/hold_divergence.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_port_skew.tcl
source $::env(FLOW_DIR)/eco_port_skew.tcl

set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]

# Setup paths under this slack at SS are repaired (steps 2 and 3). Sign-off's
# figures equal the ones that the ECO reads on the same wires (run
# eighth_full_pass: setup -62.8 ps at SS, hold +18.2 ps at SS and +5.0 ps at
# FF, 21 slew pins at SS, in both); the target leaves room for the wires of
# the nets that the ECO routes again
set setup_target_ps 10.0
# Hold paths of the endpoints whose delay cell moved are repaired to the
# flow's hold margin at FF
set hold_target_ps $::env(HOLD_SLACK_MARGIN)
# At most this share of SLVT cells (tests/check_slvt.py)
set slvt_limit 0.35
# Port registers are brought to within this distance of their clock's mean
# (sign-off's limit is 45.5 ps, 5% of the period; the ECO reads the same
# extraction, and the margin covers what the later swaps move)
set port_skew_target_ps 40.0

# The resizer estimates the nets that it makes or changes from their
# placement; every other net keeps its extracted parasitics
estimate_parasitics -placement
eco_timing::extract $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_timing::report "Before the ECO"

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

# ECO_ROUTE=0: only changes that keep every wire, the threshold-voltage
# swaps of steps 1 (port registers' clock), 3 and 4; the database is then written without a detailed
# route, its fill and wires as they were
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
  eco_port_skew::repair $port_skew_target_ps $hold_target_ps $slvt_limit 8
  eco_vt::repair $setup_target_ps $hold_target_ps $slvt_limit slow 6
  eco_vt::repair_slew eco_timing::slew_pins $hold_target_ps $slvt_limit 3
  global_connect
  eco_timing::extract $::env(RESULTS_DIR)/5_4_eco_after.spef
  eco_timing::report "After the ECO"
  lassign [clock_offsets] slow_offset fast_offset
  puts [format "eco: clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF on extracted wires after the ECO" \
    $slow_offset $fast_offset]
  puts "eco: [llength $eco_vt::swaps] threshold-voltage swaps, no wire changed"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "eco: database written"
  exit 0
}

remove_fillers
# The same capacity by layer as the flow's global route
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -start_incremental

# 1. clk_axi balance on the routed clock trees: the offset is the one on the
# extracted wires; one buffer of the chain is taken out or added to measure
# its step on estimated wires (the chain's new wires are not routed yet), and
# the chain is set to the length that this step gives for the extracted offset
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
  # The estimates replaced the extracted parasitics of every net
  eco_timing::extract $::env(RESULTS_DIR)/5_4_eco_balance.spef
}

# Port registers' clock, on the balanced trees
eco_port_skew::repair $port_skew_target_ps $hold_target_ps $slvt_limit 8

# Existing cells stay where they are; only new and moved cells are placed
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The legalizer's grid is set up by its first run; insert_buffer needs it
detailed_placement

# Instance names of the cells on the setup paths under target_ps at SS, by
# the pins that they drive; optionally only those whose master matches
proc setup_path_cells {target_ps {pattern *}} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target_ps] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"
          || [eco_vt::port_pin $pin] || [get_property $pin is_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match $pattern [get_property $cell ref_name]]} {
        lappend names [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $names]
}

# 2. Delay cells on failing setup paths. Each one is on the long path by
# definition; its hold delay goes back on the short paths of the endpoints
# that it drove, at the points where they leave the long one
set delay_cells {}
foreach name [setup_path_cells $setup_target_ps HB*] {
  set pin [get_pins $name/Y]
  # A cell that drives a port, or a chain of the sensor's start delay, stays
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0
      || [string match sensor_start_delay* $name]} {
    continue
  }
  lappend delay_cells $name
}
# The endpoints that each cell's output reaches, from the hold paths through it
set served {}
foreach name $delay_cells {
  foreach path_end [find_timing_paths -path_delay min -scenes fast -through [get_pins $name/Y] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend served [get_full_name [get_property $path_end endpoint]]
  }
}
set served [lsort -unique $served]
puts "eco: [llength $delay_cells] delay cells on setup paths under $setup_target_ps ps at SS, serving [llength $served] endpoints: $delay_cells"
if {[llength $delay_cells] > 0} {
  # remove_buffers with no instance removes every buffer: the list is checked
  if {[llength [get_cells $delay_cells]] != [llength $delay_cells]} {
    error "eco: not every delay cell found: $delay_cells"
  }
  remove_buffers [get_cells $delay_cells]
  for {set round 1} {$round <= 6} {incr round} {
    set result [hold_divergence::round $hold_target_ps $::env(SETUP_SLACK_MARGIN) fast [get_pins $served]]
    detailed_placement
    puts [format "eco: divergence round %d, %d paths under %.1f ps at fast, %d delay cells added, %d paths held back by setup" \
      $round [dict get $result short] $hold_target_ps [dict get $result placed] [dict get $result blocked]]
    if {[dict get $result placed] == 0} {
      break
    }
  }
}
eco_timing::report "After the delay cells moved (changed nets estimated)"

# 3. Threshold voltage on the setup paths still under the target
eco_vt::repair $setup_target_ps $hold_target_ps $slvt_limit slow 6
eco_timing::report "After the threshold-voltage swaps (changed nets estimated)"

# 4. Slew. The driver of each net over the limit moves to a faster
# threshold voltage where hold allows it
eco_vt::repair_slew eco_timing::slew_pins $hold_target_ps $slvt_limit 3
eco_timing::report "After the threshold-voltage swaps of slew drivers (changed nets estimated)"
# A delay cell that drives a single load over a long wire goes next
# to that load; the cell ahead of it, usually stronger, then drives the wire
set moved 0
foreach corner $::env(CORNERS) {
  foreach pin_name [eco_timing::slew_pins $corner] {
    # A port (named without an instance part) is driven by its own buffer
    if {[string first / $pin_name] < 0} {
      continue
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![string match HB* [get_property $cell ref_name]] || [llength $loads] != 1
        || [llength [get_ports -quiet -of_objects $net]] > 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $loads]] findITerm [get_property $loads lib_pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    incr moved
    puts "eco: [get_full_name $cell] ([get_property $cell ref_name]) moved to its load [get_full_name $loads]"
  }
}
if {$moved > 0} {
  detailed_placement
  # The moved cells' nets are estimated again from their new placement
  estimate_parasitics -placement
  eco_timing::extract $::env(RESULTS_DIR)/5_4_eco_moved.spef
}
eco_timing::report "After the delay cells moved to their loads (moved cells unrouted)"
repair_design -verbose
eco_timing::report "After repair_design"

# 5. The resizer, only where a corner still fails
set hold_worst 0
foreach corner $::env(CORNERS) {
  lassign [eco_timing::wns_tns $corner min] wns
  if {$wns ne "" && $wns < $hold_worst} {
    set hold_worst $wns
  }
}
if {$hold_worst < 0} {
  repair_timing -hold -hold_margin 0 -verbose
}
lassign [eco_timing::wns_tns slow max] slow_setup
if {$slow_setup ne "" && $slow_setup < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_pin_swap -skip_gate_cloning -verbose
}
eco_timing::report "Before routing (changed nets estimated)"

if {$dry_run} {
  puts "eco: dry run, nothing written"
  exit
}

# 6. Legalize the new and moved cells with the same padding as the flow's
# own legalisations
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  if {![catch {$inst getPlacementStatus} status] && $status eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Rip up the wires of every net whose pins changed, moved or were resized
# (a swap of threshold voltage keeps the pins, but its net is routed again
# only if the cell also moved)
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name]} {
    set changed_cell 1
  } else {
    lassign [dict get $cells_before $name] old_master old_x old_y
    lassign $now new_master new_x new_y
    set changed_cell [expr {$old_x != $new_x || $old_y != $new_y
                            || ($old_master ne $new_master && ![eco_vt::variants $old_master $new_master])}]
  }
  if {$changed_cell} {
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

eco_timing::extract $::env(RESULTS_DIR)/5_4_eco_after.spef
eco_timing::report "After the ECO"
lassign [clock_offsets] slow_offset fast_offset
puts [format "eco: clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF on extracted wires after the ECO" \
  $slow_offset $fast_offset]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: database written"
