// Flux unwrap and state memory
module flux_unwrap #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // registered MBIST enable; beats in flight are dropped while it is high
  input  logic        bist_enable,

  // beat entering the pipeline
  input  logic        entry_valid,
  input  logic [4:0]  entry_index,
  input  logic [6:0]  entry_channel,
  input  logic [3:0]  entry_tag,

  // flux phase request, with the phases one cycle later
  input  logic        word_valid,
  input  logic [6:0]  word_channel,
  input  logic [15:0] phase_0,
  input  logic [15:0] phase_1,

  // partition output register
  output logic [31:0] flux_tdata,
  output logic [6:0]  flux_tuser,
  output logic        flux_tvalid,

  // period control of the walk
  output logic        walk_start,
  output logic [3:0]  walk_tag,
  output logic        burst_start,
  output logic        clear_start,

  // state memory requests of the walk, outside the burst
  input  logic        state_read,
  input  logic [7:0]  state_read_addr,
  output logic [31:0] state_rdata,
  input  logic        state_write,
  input  logic [7:0]  state_write_addr,
  input  logic [31:0] state_wdata,

  // MBIST broadcast and sticky result
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);
  logic [3:0]  burst_tag;
  logic        started;
  logic [3:0]  bist_history;

  logic        valid_phase;
  logic [6:0]  channel_phase;
  logic        valid_fraction;
  logic [6:0]  channel_fraction;
  logic [11:0] fraction_0;
  logic [11:0] fraction_1;
  logic [15:0] rounded_0;
  logic [15:0] rounded_1;

  logic        valid_word;
  logic [6:0]  channel_word;
  logic [15:0] previous_0;
  logic [15:0] previous_1;
  logic [11:0] step_0;
  logic [11:0] step_1;
  logic [15:0] unwrapped_0;
  logic [15:0] unwrapped_1;
  logic [31:0] unwrapped;

  logic        valid_out;
  logic [6:0]  channel_out;
  logic [31:0] word_out;

  logic        a_read;
  logic [7:0]  a_addr;
  logic [31:0] a_rdata;
  logic        b_write;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  // Announce the burst when sample 31 of channel 0 enters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
      burst_tag   <= '0;
    end else begin
      burst_start <= 1'b0;
      if (entry_valid && entry_index == 5'd31 && entry_channel == 7'd0) begin
        burst_start <= 1'b1;
        burst_tag   <= entry_tag;
      end
    end
  end

  // Start the clear walk after reset and once the collars free the macros after MBIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      bist_history <= '0;
      clear_start  <= 1'b0;
    end else begin
      started      <= 1'b1;
      bist_history <= {bist_history[2:0], bist_enable};
      clear_start  <= ~started | (bist_history[3] & ~bist_history[2]);
    end
  end

  // Round the flux phases to 12 bits while the previous words are read
  assign rounded_0 = phase_0 + 16'd8;
  assign rounded_1 = phase_1 + 16'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_phase      <= 1'b0;
      channel_phase    <= '0;
      valid_fraction   <= 1'b0;
      channel_fraction <= '0;
      fraction_0       <= '0;
      fraction_1       <= '0;
    end else begin
      valid_phase      <= word_valid & ~bist_enable;
      channel_phase    <= word_channel;
      valid_fraction   <= valid_phase & ~bist_enable;
      channel_fraction <= channel_phase;
      fraction_0       <= rounded_0[15:4];
      fraction_1       <= rounded_1[15:4];
    end
  end

  // Unwrap against the previous words read two cycles ago
  assign previous_0  = a_rdata[15:0];
  assign previous_1  = a_rdata[31:16];
  assign step_0      = fraction_0 - previous_0[11:0];
  assign step_1      = fraction_1 - previous_1[11:0];
  assign unwrapped_0 = previous_0 + {{4{step_0[11]}}, step_0};
  assign unwrapped_1 = (LANES > 1) ? previous_1 + {{4{step_1[11]}}, step_1} : 16'd0;
  assign unwrapped   = {unwrapped_1, unwrapped_0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_word   <= 1'b0;
      channel_word <= '0;
      word_out     <= '0;
    end else begin
      valid_word   <= valid_fraction & ~bist_enable;
      channel_word <= channel_fraction;
      if (valid_fraction) begin
        word_out <= unwrapped;
      end
    end
  end

  // Drive the output register and start the walk after the word of channel 127
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_out   <= 1'b0;
      channel_out <= '0;
      flux_tdata  <= '0;
      walk_start  <= 1'b0;
      walk_tag    <= '0;
    end else begin
      valid_out  <= valid_word & ~bist_enable;
      walk_start <= 1'b0;
      if (valid_word) begin
        channel_out <= channel_word;
        flux_tdata  <= word_out;
      end
      if (valid_word && channel_word == 7'd127 && !bist_enable) begin
        walk_start <= 1'b1;
        walk_tag   <= burst_tag;
      end
    end
  end

  assign flux_tvalid = valid_out;
  assign flux_tuser  = channel_out;

  // Give the burst both ports and pass the walk through otherwise
  assign a_read  = word_valid | state_read;
  assign a_addr  = word_valid ? {1'b0, word_channel} : state_read_addr;
  assign b_write = valid_fraction | state_write;
  assign b_addr  = valid_fraction ? {1'b0, channel_fraction} : state_write_addr;
  assign b_wdata = valid_fraction ? unwrapped : state_wdata;

  assign state_rdata = a_rdata;

  sram_2p_256x32 u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_read      (a_read),
    .a_addr      (a_addr),
    .a_rdata     (a_rdata),
    .b_write     (b_write),
    .b_addr      (b_addr),
    .b_wdata     (b_wdata),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // Check that the walk keeps off the state memory during the burst
  walk_clear_of_burst : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    !(word_valid && state_read) && !(valid_fraction && state_write)
  );
`endif
endmodule
