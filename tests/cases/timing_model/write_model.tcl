# Timing model of the small test block, for tests/test_check_timing_model.py
# MODEL_CORNERS: the corners loaded (slow, fast or both); MODEL_CORNER: the one written;
# MODEL_CLOCK_DRIVERS=1 keeps the driving cells of the clock ports; MODEL_OUT: the Liberty;
# MODEL_MIN_OUT: its minimum-delay view, written as flow/views/write_timing_model.tcl writes it;
# MODEL_PLAIN_SDC=1 reads the constraints whole, port delays, derates and loads included
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow views min_timing_model.tcl]
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libraries [dict create \
  slow {asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz} \
  fast {asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz}]
# Liberty warning that the platform suppresses in the flow (openroad alone has the command)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

define_corners {*}$::env(MODEL_CORNERS)
foreach corner $::env(MODEL_CORNERS) {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner [file join $kit $library]
  }
}
read_verilog [file join $here douai_rop.v]
link_design douai_rop
foreach corner $::env(MODEL_CORNERS) {
  read_spef -corner $corner [file join $here douai_rop.spef]
}

# The clock ports' driving cells left out, unless asked for
if {!$::env(MODEL_CLOCK_DRIVERS)} {
  rename set_driving_cell sta_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set kept [lmap port [lindex $args end] {
      if {[get_full_name $port] in $clock_ports} continue
      set port
    }]
    sta_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
if {[info exists ::env(MODEL_PLAIN_SDC)] && $::env(MODEL_PLAIN_SDC)} {
  source [file join $here constraints func.sdc]
} else {
  min_timing_model::read_constraints [file join $here constraints func.sdc]
}
set_propagated_clock [all_clocks]
write_timing_model -scene $::env(MODEL_CORNER) -library_name douai_rop_$::env(MODEL_CORNER) -cell_name douai_rop $::env(MODEL_OUT)
min_timing_model::write $::env(MODEL_OUT) $::env(MODEL_MIN_OUT) douai_rop_$::env(MODEL_CORNER)_min
