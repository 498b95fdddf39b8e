// Sample input register
module sample_input (
  input  logic        clk,
  input  logic        rst_n,

  // partition pins
  input  logic [63:0] sample_tdata,
  input  logic        sample_tuser,
  input  logic        sample_tvalid,
  input  logic [3:0]  sample_tag,

  // registered MBIST enable
  input  logic        bist_enable,

  // registered samples
  output logic [63:0] sample_data,

  // beat held in the input register
  output logic        beat_valid,
  output logic [4:0]  beat_index,
  output logic [6:0]  beat_channel,
  output logic        beat_parity,
  output logic [3:0]  beat_tag
);
  logic        tuser_q;
  logic        tvalid_q;
  logic [3:0]  tag_q;

  logic        locked;
  logic [11:0] position;
  logic        parity;
  logic [3:0]  period_tag;

  logic [11:0] beat_position;
  logic        period_start;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      tuser_q     <= 1'b0;
      tvalid_q    <= 1'b0;
      tag_q       <= '0;
    end else begin
      tuser_q  <= sample_tuser;
      tvalid_q <= sample_tvalid;
      tag_q    <= sample_tag;
      if (sample_tvalid) begin
        sample_data <= sample_tdata;
      end
    end
  end

  // Count the beat unless the stream waits for its first tuser
  assign beat_valid    = tvalid_q & ~bist_enable & (locked | tuser_q);
  assign beat_position = tuser_q ? 12'd0 : position + 12'd1;
  assign period_start  = (beat_position == 12'd0);
  assign beat_parity   = period_start ? ~parity : parity;
  assign beat_index    = beat_position[11:7];
  assign beat_channel  = beat_position[6:0];

  // Take the tag of a tuser start, or step it at a wrap
  always_comb begin
    if (tuser_q) begin
      beat_tag = tag_q;
    end else if (period_start) begin
      beat_tag = period_tag + 4'd1;
    end else begin
      beat_tag = period_tag;
    end
  end

  // Track position, parity and tag of the last counted beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked     <= 1'b0;
      position   <= 12'd4095;
      parity     <= 1'b0;
      period_tag <= '0;
    end else if (bist_enable) begin
      locked <= 1'b0;
    end else if (beat_valid) begin
      locked     <= 1'b1;
      position   <= beat_position;
      parity     <= beat_parity;
      period_tag <= beat_tag;
    end
  end
endmodule
