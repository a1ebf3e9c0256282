// Reset synchronizers
module top_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_reset_done,
  output logic lane_reset_n,
  output logic apb_reset_n
);

  logic core_release_sync;
  logic core_release_n;
  logic [3:0] hold_count;
  logic hold_done;
  logic lane_reset_register;
  logic apb_release_sync;

  // Synchronize core reset release
  rie_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_release_sync)
  );

  // Bypass synchronizer in test mode
  assign core_release_n = test_mode ? rst_n : core_release_sync;

  // Hold core reset for 16 cycles
  always_ff @(posedge clk or negedge core_release_n) begin
    if (!core_release_n) begin
      hold_count <= 4'd0;
      hold_done <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
      hold_done <= (hold_count == 4'd15);
    end
  end

  assign core_reset_n = test_mode ? rst_n : hold_done;
  assign core_reset_done = hold_done;

  // Register lane reset
  // The lanes time their reset as an ordinary input, so this flop has no reset
  // of its own and both edges of the lane reset fall on a clk edge.
  always_ff @(posedge clk) begin
    lane_reset_register <= hold_done;
  end

  assign lane_reset_n = test_mode ? rst_n : lane_reset_register;

  // Synchronize APB reset release
  rie_sync2 #(
    .RESET_VALUE(1'b0)
  ) u_apb_reset_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (1'b1),
    .q    (apb_release_sync)
  );

  assign apb_reset_n = test_mode ? presetn : apb_release_sync;

endmodule
