// Resets of the main bench

`timescale 1ns / 1ps

module reset_watch (
  input logic core_rst_n,
  input logic presetn
);
  // Report the first time both resets rise after both were asserted
  initial begin
    wait (core_rst_n === 1'b0 && presetn === 1'b0);
    wait (core_rst_n === 1'b1 && presetn === 1'b1);
    $display("[%0.3f ns] resets released", $realtime);
  end

  // Report every edge of each reset, for the judgement of the timing rows
  always @(core_rst_n) $display("[%0.3f ns] core_rst_n %b", $realtime, core_rst_n);
  always @(presetn) $display("[%0.3f ns] presetn %b", $realtime, presetn);
endmodule

bind flux_readout_tb reset_watch u_reset_watch (.core_rst_n(core_rst_n), .presetn(presetn));
