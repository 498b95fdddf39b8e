// Resets, test clocking and MBIST pins
module test_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,

  // synchronized resets and the APB clock
  output logic core_reset_n,
  output logic apb_clk,
  output logic apb_reset_n,

  // MBIST pins
  input  logic mbist_run,
  output logic mbist_pin_start,
  input  logic controller_done,
  input  logic controller_fail,
  output logic mbist_done,
  output logic mbist_fail
);
  logic run_synchronized;
  logic run_previous;

  // Synchronize the core reset
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Clock the APB domain from the core pin in test mode
  clock_mux u_apb_clock (
    .clk_0   (pclk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // Synchronize the APB reset on the muxed clock
  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // Synchronize mbist_run
  // Both stages reset to 1, so a pin held high through reset is not taken as an edge.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (mbist_run),
    .q     (run_synchronized)
  );

  // Detect the rising edge
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      run_previous <= 1'b1;
      mbist_pin_start <= 1'b0;
    end else begin
      run_previous <= run_synchronized;
      mbist_pin_start <= run_synchronized && !run_previous;
    end
  end

  // Register the result pins
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= controller_done;
      mbist_fail <= controller_fail;
    end
  end
endmodule
