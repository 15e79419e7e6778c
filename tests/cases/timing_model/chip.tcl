# The chip around the small test block, timed with the block's model at one
# corner: CHIP_MODEL for maximum-delay analysis and, when given, CHIP_MIN_MODEL
# for minimum-delay analysis. Prints the latest and earliest arrival of
# frag_ready at the chip's register, in ps.
set here [file dirname [file normalize [info script]]]
set kit [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach library {asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
                 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty [file join $kit $library]
}
if {$::env(CHIP_MIN_MODEL) ne ""} {
  read_liberty -max $::env(CHIP_MODEL)
  read_liberty -min $::env(CHIP_MIN_MODEL)
} else {
  read_liberty $::env(CHIP_MODEL)
}
read_verilog [file join $here chip.v]
link_design chip
create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
foreach side {max min} {
  set end [lindex [find_timing_paths -to ready_capture/D -path_delay $side] 0]
  puts [format "chip: %s arrival at ready_capture/D %.2f ps" $side [expr {[$end data_arrival_time] * 1e12}]]
}
