# After the tree: SRAM clock pins on the register tree, clk_axi balanced to
# clk_core, constraints read again with the tree's latencies, timing repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock buffers of the clk_core tree whose output drives register clock pins
proc leaf_clock_buffers {block root_net_name} {
  set leaves {}
  set pending [list [$block findNet $root_net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        # The tree builder's dummy loads drive nothing
        set output_net [[[$iterm getInst] findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves [$net getName]
    }
  }
  return $leaves
}

# Registers that the tree builder left on its upper nets move to a leaf net
# (flow/clock_upper_sinks.tcl)
source $::env(FLOW_DIR)/clock_upper_sinks.tcl
puts "cts_post: [move_upper_tree_registers $block] registers moved from the tree's upper nets to leaf nets"

# SRAM clock pins: a driver for each macro on the register tree
# (flow/sram_clock.tcl); its feed is balanced once the constraints are read
source $::env(FLOW_DIR)/sram_clock.tcl
set leaf_buffers {}
foreach net_name [leaf_clock_buffers $block $::clock_root_net] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend leaf_buffers [$driver getInst]
  }
}
if {[llength $leaf_buffers] == 0} {
  error "cts_post: no leaf buffer found below $::clock_root_net"
}
puts "cts_post: [llength $leaf_buffers] leaf buffers below $::clock_root_net"
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  dict lappend macro_pins [lindex $entry 0] [lindex $entry 1]
}
set sram_drivers [sram_clock_attach $block $leaf_buffers $macro_pins clk_core]

# Leaf nets whose registers lie in two places get a buffer for the far
# group, and leaf buffers over 20 um from the centre of their registers are
# moved to it (flow/clock_leaf_span.tcl); 60 um is twice the tree's cluster
# diameter
source $::env(FLOW_DIR)/clock_leaf_span.tcl
split_wide_clock_leaves $block {clk_core clk_axi clk_sens} 60 BUFx4_ASAP7_75t_L
move_far_leaf_buffers $block {clk_core clk_axi clk_sens} 20

# Constraints with the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SRAM clock feeds, on legal driver locations
detailed_placement
set sram_outside [sram_clock_balance $block $sram_drivers clk_core]
if {$sram_outside > 0} {
  puts "cts_post: WARNING $sram_outside SRAM macros outside the clock offset window"
}

# Port registers within reach of their clock's mean (flow/clock_port_skew.tcl)
source $::env(FLOW_DIR)/clock_port_skew.tcl
set port_over [port_skew_repair $block]
# Port registers still far, in groups on a leaf net: a leaf buffer of their
# own one tree level up or down (flow/clock_port_branch.tcl)
if {$port_over > 0} {
  source $::env(FLOW_DIR)/clock_port_branch.tcl
  set port_over [port_branch_repair $block $::port_skew_limit_ps]
}
if {$port_over > 0} {
  puts "cts_post: WARNING $port_over port registers over $::port_skew_limit_ps ps from their clock's mean"
}

# Scan chains ordered by leaf clock net (flow/scan_restitch.tcl), so that
# the scan-in links between leaf nets, which needed most of the hold cells,
# are few
source $::env(FLOW_DIR)/scan_restitch.tcl
scan_restitch $block 16

# Leaf clock buffers sized for the clock-pin slew (flow/clock_leaf_slew.tcl)
source $::env(FLOW_DIR)/clock_leaf_slew.tcl
leaf_slew_repair $block

# SRAM inputs are left to the hold repair at divergence points after global
# route (flow/global_route_post.tcl): the flow's own hold repair would put
# its cells on the net at the pin, after the join of word select and data,
# where they lengthen the select paths too. Their nets are kept from the
# flow's repairs until then.
set sram_input_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set sram_input_nets [$net getName] $net
    }
  }
}
dict for {name net} $sram_input_nets {
  $net setDoNotTouch 1
}
puts "cts_post: [dict size $sram_input_nets] SRAM input nets kept from the flow's repairs"

# clk_axi balance
# The AXI tree is small, so its registers are clocked long before the core's.
# A buffer's delay grows less from FF to SS than the core tree's, so the
# chain length is chosen for the smaller larger offset of the two corners.
# The first buffer drives the tree's root and is slower than the rest, so
# the count is corrected once with the step that the chain itself shows.
source $::env(FLOW_DIR)/clock_balance.tcl
lassign [clock_offsets] slow_offset fast_offset
puts [format "cts_post: clk_core - clk_axi mean insertion before balance: %.1f ps SS, %.1f ps FF" $slow_offset $fast_offset]
set ::balance_slow_step 0.0
set ::balance_fast_step 0.0
if {min($slow_offset, $fast_offset) > 0} {
  add_balance_buffers 1
  estimate_parasitics -placement
  lassign [clock_offsets] slow_one fast_one
  set count [expr {1 + [balance_change {*}[routed_offsets $slow_one $fast_one] \
    [expr {$slow_offset - $slow_one}] [expr {$fast_offset - $fast_one}]]}]
  if {$count > 1} {
    add_balance_buffers [expr {$count - 1}]
    estimate_parasitics -placement
    lassign [clock_offsets] slow_offset fast_offset
    set ::balance_slow_step [expr {($slow_one - $slow_offset) / ($count - 1)}]
    set ::balance_fast_step [expr {($fast_one - $fast_offset) / ($count - 1)}]
    set extra [balance_change {*}[routed_offsets $slow_offset $fast_offset] \
      $::balance_slow_step $::balance_fast_step]
    if {$extra > 0} {
      add_balance_buffers $extra
      estimate_parasitics -placement
    }
  }
  lassign [clock_offsets] slow_offset fast_offset
}
puts [format "cts_post: %d balance buffers, clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF" \
  [llength [balance_chain]] $slow_offset $fast_offset]

# Delay line on the sensor's start input (flow/sensor_start_delay.tcl)
source $::env(FLOW_DIR)/sensor_start_delay.tcl
add_sensor_start_delay 30 12

# Timing repair on the constraints with the tree
report_clock_latency -clock clk_core
report_clock_latency -clock clk_axi
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# The gate copies share their gate's enable net, which is buffered first
repair_design_helper
repair_timing_helper
detailed_placement

# The repair moves the means a little: trim the chain and repair hold again
estimate_parasitics -placement
lassign [clock_offsets] slow_offset fast_offset
lassign [routed_offsets $slow_offset $fast_offset] slow_routed fast_routed
if {max(abs($slow_routed), abs($fast_routed)) > $::balance_limit_ps / 2 && $::balance_slow_step > 0} {
  set change [balance_change {*}[routed_offsets $slow_offset $fast_offset] \
    $::balance_slow_step $::balance_fast_step]
  if {$change > 0} {
    add_balance_buffers $change
  } elseif {$change < 0} {
    remove_balance_buffers [expr {-$change}]
  }
  estimate_parasitics -placement
  lassign [clock_offsets] slow_offset fast_offset
  repair_timing_helper
  detailed_placement
}
puts [format "cts_post: after repair %d balance buffers, clk_core - clk_axi mean insertion %.1f ps SS, %.1f ps FF" \
  [llength [balance_chain]] $slow_offset $fast_offset]
puts [format "cts_post: expected after routing %.1f ps SS, %.1f ps FF" {*}[routed_offsets $slow_offset $fast_offset]]
if {max(abs($slow_offset), abs($fast_offset)) > $::balance_limit_ps} {
  puts [format "cts_post: WARNING clk_axi offset exceeds %.0f ps" $::balance_limit_ps]
}

# Supplies of the cells added since the grid was built
global_connect
