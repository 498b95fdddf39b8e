// Ramp products and channel sums
module ramp_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  // clears the beats in flight
  input  logic        flush,

  // beat at the read stage, with its phase and reference
  input  logic        beat_valid,
  input  logic [4:0]  beat_index,
  input  logic [6:0]  beat_channel,
  input  logic        beat_parity,
  input  logic [15:0] phase,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,

  // sums of the last beat, final after sample 31
  output logic [31:0] final_i,
  output logic [31:0] final_q,

  // host read of the completed bank; select 0 for I, 1 for Q
  input  logic        host_read,
  input  logic        host_select,
  input  logic [6:0]  host_channel,
  output logic        host_grant,
  output logic        host_valid,
  output logic [31:0] host_rdata,

  // MBIST broadcast and sticky results
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail_i,
  output logic        bist_fail_q
);
  // Stages after the read stage: 1 partial products, 2 terms, 3 sums
  logic [3:1]         valid_pipe;
  logic [3:1]         first_pipe;
  logic [3:1]         parity_pipe;
  logic [6:0]         channel_pipe [3:1];

  logic signed [23:0] i_low;
  logic signed [23:0] i_high;
  logic signed [23:0] q_low;
  logic signed [23:0] q_high;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic signed [26:0] term_i;
  logic signed [26:0] term_q;
  logic [31:0]        sum_i;
  logic [31:0]        sum_q;

  logic               read_enable;
  logic               last_parity;
  logic               host_bank;
  logic               bank_busy;
  logic               host_read_i;
  logic               host_read_q;
  logic [1:0]         host_pipe;
  logic               host_select_q;

  logic               a_read_i;
  logic               a_read_q;
  logic [7:0]         a_addr;
  logic [31:0]        rdata_i;
  logic [31:0]        rdata_q;
  logic               b_write;
  logic [7:0]         b_addr;

  // Read the running sums ahead of the add, except at sample 0
  assign read_enable = beat_valid & (beat_index != 5'd0);

  // Carry the beat control down to the write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe  <= '0;
      first_pipe  <= '0;
      parity_pipe <= '0;
      for (int s = 1; s <= 3; s++) begin
        channel_pipe[s] <= '0;
      end
      last_parity <= 1'b0;
    end else begin
      valid_pipe[1]   <= beat_valid & ~flush;
      first_pipe[1]   <= (beat_index == 5'd0);
      parity_pipe[1]  <= beat_parity;
      channel_pipe[1] <= beat_channel;
      for (int s = 2; s <= 3; s++) begin
        valid_pipe[s]   <= valid_pipe[s-1] & ~flush;
        first_pipe[s]   <= first_pipe[s-1];
        parity_pipe[s]  <= parity_pipe[s-1];
        channel_pipe[s] <= channel_pipe[s-1];
      end
      if (beat_valid) begin
        last_parity <= beat_parity;
      end
    end
  end

  // Form 16x8 partial products of the phase and the reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_low  <= '0;
      i_high <= '0;
      q_low  <= '0;
      q_high <= '0;
    end else begin
      i_low  <= $signed(phase) * $signed({1'b0, cosine[7:0]});
      i_high <= $signed(phase) * $signed(cosine[15:8]);
      q_low  <= $signed(phase) * $signed({1'b0, sine[7:0]});
      q_high <= $signed(phase) * $signed(sine[15:8]);
    end
  end

  // Join the partial products and scale them to terms
  assign product_i = (32'(i_high) <<< 8) + 32'(i_low);
  assign product_q = (32'(q_high) <<< 8) + 32'(q_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else begin
      term_i <= product_i[31:5];
      term_q <= product_q[31:5];
    end
  end

  // Add the terms to the sums, or start them at sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (valid_pipe[2]) begin
      if (first_pipe[2]) begin
        sum_i <= 32'(term_i);
        sum_q <= 32'(term_q);
      end else begin
        sum_i <= rdata_i + 32'(term_i);
        sum_q <= rdata_q + 32'(term_q);
      end
    end
  end

  assign final_i     = sum_i;
  assign final_q     = sum_q;

  // Serve a host read when port A is idle and no write to its bank is in flight
  always_comb begin
    if (beat_valid) begin
      host_bank = ~beat_parity;
    end else begin
      host_bank = ~last_parity;
    end
  end

  assign bank_busy  = |(valid_pipe & ~(parity_pipe ^ {3{host_bank}}));
  assign host_grant = host_read & (bist_enable | (~read_enable & ~bank_busy));

  // Leave the macros alone during MBIST; the answer is then undefined
  assign host_read_i = host_grant & ~host_select & ~bist_enable;
  assign host_read_q = host_grant & host_select & ~bist_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe     <= '0;
      host_select_q <= 1'b0;
    end else begin
      host_pipe <= {host_pipe[0], host_grant};
      if (host_grant) begin
        host_select_q <= host_select;
      end
    end
  end

  assign host_valid = host_pipe[1];
  assign host_rdata = host_select_q ? rdata_q : rdata_i;

  // Share port A between the accumulator and the host
  assign a_read_i = read_enable | host_read_i;
  assign a_read_q = read_enable | host_read_q;
  assign a_addr   = read_enable ? {beat_parity, beat_channel} : {host_bank, host_channel};

  assign b_write = valid_pipe[3];
  assign b_addr  = {parity_pipe[3], channel_pipe[3]};

  sram_2p_256x32 u_sums_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_read      (a_read_i),
    .a_addr      (a_addr),
    .a_rdata     (rdata_i),
    .b_write     (b_write),
    .b_addr      (b_addr),
    .b_wdata     (sum_i),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_i)
  );

  sram_2p_256x32 u_sums_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_read      (a_read_q),
    .a_addr      (a_addr),
    .a_rdata     (rdata_q),
    .b_write     (b_write),
    .b_addr      (b_addr),
    .b_wdata     (sum_q),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_q)
  );

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // Check that a write never meets a read of its own address
  write_read_apart : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    b_write && (a_read_i || a_read_q) |-> a_addr != b_addr
  );
`endif
endmodule
