// Ramp reference table
module ramp_reference (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  quanta,
  input  logic [4:0]  index,

  // C(m) and S(m) of the index one cycle later
  output logic [15:0] cosine,
  output logic [15:0] sine
);
  logic [9:0] product;
  logic [4:0] reference;

  function automatic logic [15:0] quarter_wave(input logic [3:0] n);
    case (n)
      4'd0:    quarter_wave = 16'd0;
      4'd1:    quarter_wave = 16'd6393;
      4'd2:    quarter_wave = 16'd12539;
      4'd3:    quarter_wave = 16'd18204;
      4'd4:    quarter_wave = 16'd23170;
      4'd5:    quarter_wave = 16'd27245;
      4'd6:    quarter_wave = 16'd30273;
      4'd7:    quarter_wave = 16'd32137;
      default: quarter_wave = 16'd32767;
    endcase
  endfunction

  // Fold the full period onto the quarter wave
  function automatic logic [15:0] full_wave(input logic [4:0] m);
    logic [15:0] magnitude;
    if (m[3]) begin
      magnitude = quarter_wave(4'd8 - {1'b0, m[2:0]});
    end else begin
      magnitude = quarter_wave({1'b0, m[2:0]});
    end
    if (m[4]) begin
      full_wave = -magnitude;
    end else begin
      full_wave = magnitude;
    end
  endfunction

  assign product   = quanta * index;
  assign reference = product[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      cosine <= full_wave(reference + 5'd8);
      sine   <= full_wave(reference);
    end
  end
endmodule
