// Reset synchronizer: asynchronous assertion, release on the clock.
// The pin output forces the domain's ready and valid ports low (in the
// sensor domain, which has no ports, it stops the taking of a code). The logic
// reset passes through two more flops, so the logic enters reset on a clock
// edge. The pin output falls with the reset input and rises only once the
// logic reset has been applied and released, four edges after the reset
// input rises, also for a pulse that holds no clock edge. Test mode bypasses
// both outputs to the reset input so that scan controls the reset.
module rop_reset_sync (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic test_mode_i,
  output logic rst_n_pin_o,
  output logic rst_n_sync_o
);

  logic [1:0] pin_stages;
  logic [1:0] sync_stages;

  // Asynchronous assertion
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pin_stages <= '0;
    end else begin
      pin_stages <= {pin_stages[0], 1'b1};
    end
  end

  // Synchronous assertion and release
  always_ff @(posedge clk_i) begin
    sync_stages <= {sync_stages[0], pin_stages[1]};
  end

  // Scan bypass
  assign rst_n_pin_o = test_mode_i ? rst_ni : pin_stages[1] & sync_stages[1];
  assign rst_n_sync_o = test_mode_i ? rst_ni : sync_stages[1];

endmodule
