# clk_axi balance: a chain of delay buffers between the clk_axi port and its
# tree's root brings the mean insertion of clk_axi registers to that of
# clk_core within 30 ps at SS and FF. The means are the ones the constraints
# use for the port budgets (midway between early and late arrival, clock
# gates and macros left out), at each corner the session has loaded.
set ::balance_cell BUFx2_ASAP7_75t_L
set ::balance_limit_ps 30.0

# The routed wires move the two means apart: on run seventh_full_pass the
# offset clk_core minus clk_axi read -7.3 ps at SS and +12.4 ps at FF after
# the tree (placement parasitics, run sixth_full_pass's tree) and +21.7 ps
# and +32.0 ps on the routed database (sign-off's extraction), since the
# core tree's longer wires gain more delay than the AXI tree's. The chain
# is chosen for the offsets that routing is expected to leave: the measured
# ones plus these shifts, {SS FF}, in ps.
set ::balance_routing_shift_ps {29.0 19.6}

# The offsets {slow fast} that routing is expected to leave
proc routed_offsets {slow fast} {
  lassign $::balance_routing_shift_ps slow_shift fast_shift
  return [list [expr {$slow + $slow_shift}] [expr {$fast + $fast_shift}]]
}

# clk_core minus clk_axi mean register insertion, in ps, as {slow fast}
proc clock_offsets {} {
  lassign [::clock_arrival::measure clk_core] name pins core
  lassign [::clock_arrival::measure clk_axi] name pins axi
  if {![dict exists $core slow] || ![dict exists $core fast] || ![dict exists $axi slow] || ![dict exists $axi fast]} {
    error "clock_balance: no mean insertion at both corners (clk_core: $core, clk_axi: $axi)"
  }
  set slow [expr {([dict get $core slow] - [dict get $axi slow]) * 1e12}]
  set fast [expr {([dict get $core fast] - [dict get $axi fast]) * 1e12}]
  return [list $slow $fast]
}

# Balance buffers in chain order from the port
proc balance_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet clk_axi]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getName] ne $::balance_cell} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc add_balance_buffers {count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[$block findBTerm clk_axi] getBBox]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$port_box yMax] / double($dbu) + 2.0}]
  set stage [llength [balance_chain]]
  for {set i 0} {$i < $count} {incr i} {
    # Each buffer goes in right after the port
    insert_buffer -buffer_cell $::balance_cell -net clk_axi \
      -location [list $x [expr {$y + 1.08 * ($stage % 28)}]] \
      -buffer_name clk_axi_balance_$stage -net_name clk_axi_balance_$stage
    incr stage
  }
}

# Buffers taken out next to the port; returns the nets that now drive more
proc remove_balance_buffers {count} {
  set block [ord::get_db_block]
  set chain [balance_chain]
  set changed {}
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend changed [$input_net getName]
  }
  return $changed
}

# Chain length change, from the step one buffer gives at each corner, that
# leaves the smaller larger offset
proc balance_change {slow fast slow_step fast_step} {
  set best 0
  set best_error [expr {max(abs($slow), abs($fast))}]
  for {set change -30} {$change <= 60} {incr change} {
    set error [expr {max(abs($slow - $change * $slow_step), abs($fast - $change * $fast_step))}]
    if {$error < $best_error} {
      set best $change
      set best_error $error
    }
  }
  return $best
}
