// Arrival-time divider
module event_divider (
  input  logic        clk,
  input  logic        rst_n,

  // closed record in
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_lane,
  input  logic [6:0]  in_channel,
  input  logic [3:0]  in_tag,
  input  logic [27:0] in_energy,
  input  logic [27:0] in_derivative,

  // event out: ET 27:0, F 43:28, tag 47:44, channel 54:48, lane 55
  output logic        out_valid,
  output logic [63:0] out_event
);

  // Steps of one event: magnitudes, set-up, eight radix-4 digits, output
  localparam logic [3:0] STEP_MAGNITUDE = 4'd0;
  localparam logic [3:0] STEP_SETUP     = 4'd1;
  localparam logic [3:0] STEP_FIRST     = 4'd2;
  localparam logic [3:0] STEP_LAST      = 4'd9;
  localparam logic [3:0] STEP_OUTPUT    = 4'd10;
  localparam logic [15:0] FRACTION_MAX  = 16'd32767;

  logic        busy;
  logic [3:0]  step;
  logic        take;

  logic        lane;
  logic [6:0]  channel;
  logic [3:0]  tag;
  logic [27:0] energy;
  logic [27:0] derivative;

  logic [27:0] divisor;
  logic [27:0] magnitude;
  logic        negative;
  logic        energy_zero;
  logic        saturate;
  logic [29:0] divisor_double;
  logic [29:0] divisor_triple;
  logic [27:0] remainder;
  logic [15:0] dividend_low;
  logic [15:0] quotient;

  logic [29:0] partial;
  logic [30:0] less_single;
  logic [30:0] less_double;
  logic [30:0] less_triple;
  logic [1:0]  digit;
  logic [27:0] partial_next;

  logic [15:0] fraction;
  logic [15:0] fraction_signed;

  assign in_ready = !busy;
  assign take     = in_valid && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= STEP_MAGNITUDE;
      out_valid <= 1'b0;
      out_event <= 64'd0;
    end else begin
      out_valid <= 1'b0;
      if (take) begin
        busy <= 1'b1;
        step <= STEP_MAGNITUDE;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == STEP_OUTPUT) begin
          busy      <= 1'b0;
          out_valid <= 1'b1;
          out_event <= {8'd0, lane, channel, tag, fraction_signed, energy};
        end
      end
    end
  end

  // Hold the event
  always_ff @(posedge clk) begin
    if (take) begin
      lane       <= in_lane;
      channel    <= in_channel;
      tag        <= in_tag;
      energy     <= in_energy;
      derivative <= in_derivative;
    end
  end

  // Take magnitudes. The magnitude of -2^27 is 2^27, which still fits 28
  // unsigned bits.
  always_ff @(posedge clk) begin
    if (busy && step == STEP_MAGNITUDE) begin
      divisor     <= energy[27] ? 28'd0 - energy : energy;
      magnitude   <= derivative[27] ? 28'd0 - derivative : derivative;
      negative    <= energy[27] ^ derivative[27];
      energy_zero <= (energy == 28'd0);
    end
  end

  // Set up the division. Without saturation the quotient is below 2^15,
  // so the remainder may start at |ED| >> 4 and only the low 16 bits of
  // |ED| << 12 need digits.
  always_ff @(posedge clk) begin
    if (busy && step == STEP_SETUP) begin
      saturate       <= {3'd0, magnitude} >= {divisor, 3'd0};
      divisor_double <= {1'b0, divisor, 1'b0};
      divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
      remainder      <= {4'd0, magnitude[27:4]};
      dividend_low   <= {magnitude[3:0], 12'd0};
      quotient       <= 16'd0;
    end else if (busy && step >= STEP_FIRST && step <= STEP_LAST) begin
      remainder    <= partial_next;
      dividend_low <= {dividend_low[13:0], 2'd0};
      quotient     <= {quotient[13:0], digit};
    end
  end

  // Choose one radix-4 digit
  assign partial     = {remainder, dividend_low[15:14]};
  assign less_single = {1'b0, partial} - {3'd0, divisor};
  assign less_double = {1'b0, partial} - {1'b0, divisor_double};
  assign less_triple = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_triple[30]) begin
      digit        = 2'd3;
      partial_next = less_triple[27:0];
    end else if (!less_double[30]) begin
      digit        = 2'd2;
      partial_next = less_double[27:0];
    end else if (!less_single[30]) begin
      digit        = 2'd1;
      partial_next = less_single[27:0];
    end else begin
      digit        = 2'd0;
      partial_next = partial[27:0];
    end
  end

  // Saturate and sign the fraction
  always_comb begin
    if (energy_zero) begin
      fraction = 16'd0;
    end else if (saturate) begin
      fraction = FRACTION_MAX;
    end else begin
      fraction = quotient;
    end
  end

  assign fraction_signed = negative ? 16'd0 - fraction : fraction;

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // The walk makes a record at most every 15 cycles and an event takes 12,
  // so a record never finds the divider busy.
  in_never_waits : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !in_valid || in_ready);

`endif
endmodule
