// West flux port register
module flux_egress (
  input  logic         clk,
  input  logic         rst_n,

  // partition outputs
  input  logic [127:0] in_tdata,
  input  logic [27:0]  in_tuser,
  input  logic [3:0]   in_tvalid,

  // flux pins
  output logic [127:0] out_tdata,
  output logic [27:0]  out_tuser,
  output logic [3:0]   out_tvalid
);
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= '0;
      out_tuser <= '0;
      out_tvalid <= '0;
    end else begin
      out_tdata <= in_tdata;
      out_tuser <= in_tuser;
      out_tvalid <= in_tvalid;
    end
  end
endmodule
