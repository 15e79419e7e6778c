// Test netlist of the floorplan check's macro rows (tests/cases/floorplan_db.tcl):
// the block's 17 SRAMs under their flat names and the sensor, with no logic.
module douai_rop (clk_core, therm_alarm);
  input clk_core;
  output therm_alarm;

  fakeregfile_128x64 \u_sram_col[0].u_macro  ();
  fakeregfile_128x64 \u_sram_col[1].u_macro  ();
  fakeregfile_128x64 \u_sram_col[2].u_macro  ();
  fakeregfile_128x64 \u_sram_col[3].u_macro  ();
  fakeregfile_128x64 \u_sram_col[4].u_macro  ();
  fakeregfile_128x64 \u_sram_col[5].u_macro  ();
  fakeregfile_128x64 \u_sram_col[6].u_macro  ();
  fakeregfile_128x64 \u_sram_col[7].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[0].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[1].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[2].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[3].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[4].u_macro  ();
  fakeregfile_128x64 \u_sram_dep[5].u_macro  ();
  fakeregfile_128x64 \u_sram_ptr[0].u_macro  ();
  fakeregfile_128x64 \u_sram_ptr[1].u_macro  ();
  fakeregfile_128x64 \u_sram_ptr[2].u_macro  ();

  therm_sensor u_sensor (
    .ref_clk(clk_core),
    .alarm(therm_alarm)
  );
endmodule
