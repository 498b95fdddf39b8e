// Watch of the macros' BIST ports

`timescale 1ns / 1ps

package macro_watch_pkg;
  // What one macro port saw through its BIST pins since the last clear
  class port_record;
    string       macro;
    string       port;
    int          writes;
    int          reads;
    int          unknown;
    int          mixed;
    logic [1:0]  content[256];
    bit [255:0]  read_zero;
    bit [255:0]  read_one;

    function new(string macro, string port);
      this.macro = macro;
      this.port  = port;
      clear();
    endfunction

    function void clear();
      writes    = 0;
      reads     = 0;
      unknown   = 0;
      mixed     = 0;
      read_zero = '0;
      read_one  = '0;
      foreach (content[address]) content[address] = 2'bxx;
    endfunction

    // Addresses read back in both backgrounds
    function int tested();
      return $countones(read_zero & read_one);
    endfunction
  endclass

  port_record records[$];
endpackage

module macro_port_watch #(
  parameter int    WIDTH = 32,
  parameter string PORT  = "A"
) (
  input logic             clk,
  input logic             enable,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] bm
);
  import macro_watch_pkg::*;

  port_record record;
  string      scope;

  // Register this port under the macro's instance name
  initial begin
    scope = $sformatf("%m");
    record = new(scope.substr(0, scope.len() - 8 - PORT.len()), PORT);
    records.push_back(record);
  end

  // Note every BIST operation and the background it leaves
  // A word counts as written only when it is all zeros or all ones under a full mask.
  always @(posedge clk) begin
    if (enable === 1'b1 && men !== 1'b0) begin
      if ($isunknown({men, wen, ren, addr})) begin
        record.unknown++;
      end else if (wen) begin
        record.writes++;
        if (bm !== {WIDTH{1'b1}}) begin
          record.mixed++;
          record.content[addr] = 2'bxx;
        end else if (din === {WIDTH{1'b0}}) begin
          record.content[addr] = 2'd0;
        end else if (din === {WIDTH{1'b1}}) begin
          record.content[addr] = 2'd1;
        end else begin
          record.mixed++;
          record.content[addr] = 2'bxx;
        end
      end else if (ren) begin
        record.reads++;
        if (record.content[addr] === 2'd0) record.read_zero[addr] = 1'b1;
        if (record.content[addr] === 2'd1) record.read_one[addr] = 1'b1;
      end
    end
  end
endmodule

// Watch every port of every macro
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_port_watch #(
  .WIDTH (64),
  .PORT  ("A")
) watch_a (
  .clk    (A_BIST_CLK),
  .enable (A_BIST_EN),
  .men    (A_BIST_MEN),
  .wen    (A_BIST_WEN),
  .ren    (A_BIST_REN),
  .addr   (A_BIST_ADDR),
  .din    (A_BIST_DIN),
  .bm     (A_BIST_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_watch #(
  .WIDTH (32),
  .PORT  ("A")
) watch_a (
  .clk    (A_BIST_CLK),
  .enable (A_BIST_EN),
  .men    (A_BIST_MEN),
  .wen    (A_BIST_WEN),
  .ren    (A_BIST_REN),
  .addr   (A_BIST_ADDR),
  .din    (A_BIST_DIN),
  .bm     (A_BIST_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_port_watch #(
  .WIDTH (32),
  .PORT  ("B")
) watch_b (
  .clk    (B_BIST_CLK),
  .enable (B_BIST_EN),
  .men    (B_BIST_MEN),
  .wen    (B_BIST_WEN),
  .ren    (B_BIST_REN),
  .addr   (B_BIST_ADDR),
  .din    (B_BIST_DIN),
  .bm     (B_BIST_BM)
);
