// Flux readout bench model

`timescale 1ns / 1ps

package flux_bench_pkg;

  // register map
  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0010;
  localparam logic [15:0] ADDR_MBIST_CTRL     = 16'h0014;
  localparam logic [15:0] ADDR_MBIST_FAIL     = 16'h0018;
  localparam logic [15:0] ADDR_EVENT_DROP     = 16'h0020;
  localparam logic [15:0] ADDR_PERIOD_LO      = 16'h0024;
  localparam logic [15:0] ADDR_PERIOD_HI      = 16'h0028;
  localparam logic [15:0] ADDR_CAPTURE_SELECT = 16'h0030;
  localparam logic [15:0] ADDR_CAPTURE_CTRL   = 16'h0034;
  localparam logic [15:0] ADDR_CAPTURE_POST   = 16'h0038;
  localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h003C;
  localparam logic [15:0] ADDR_CAPTURE_BASE   = 16'h1000;

  localparam logic [15:0] OFFSET_RAMP      = 16'h0000;
  localparam logic [15:0] OFFSET_TRIGGER   = 16'h0004;
  localparam logic [15:0] OFFSET_RECORD    = 16'h0008;
  localparam logic [15:0] OFFSET_PSTATUS   = 16'h000C;
  localparam logic [15:0] OFFSET_SUMS      = 16'h0800;
  localparam logic [15:0] OFFSET_TEMPLATES = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h464C_5801;

  localparam int PERIOD_BEATS = 4096;
  localparam int CHANNELS     = 128;
  localparam int SAMPLES      = 32;

  function automatic logic [15:0] partition_base(int partition);
    return 16'h8000 + 16'(partition * 16'h2000);
  endfunction

  function automatic logic [15:0] sum_address(int partition, int lane, int channel, int quadrature);
    return partition_base(partition) + OFFSET_SUMS + 16'(4 * (256 * lane + 2 * channel + quadrature));
  endfunction

  function automatic logic [15:0] template_address(int partition, int set, int tap);
    return partition_base(partition) + OFFSET_TEMPLATES + 16'(4 * (256 * set + tap));
  endfunction

  // arithmetic helpers
  function automatic longint sext(longint value, int width);
    longint field;
    field = value & ((longint'(1) << width) - 1);
    if (((field >> (width - 1)) & 1) != 0) field = field - (longint'(1) << width);
    return field;
  endfunction

  function automatic bit fits(longint value, int width);
    return value >= -(longint'(1) << (width - 1)) && value < (longint'(1) << (width - 1));
  endfunction

  // vectoring CORDIC
  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                652, 326, 163, 81, 41, 20, 10, 5};

  function automatic int cordic(longint x, longint y, int width);
    int     internal;
    longint cx, cy, cz, nx;
    internal = width + 4;
    if (x < 0) begin
      cx = -x;
      cy = -y;
      cz = longint'(1) << 19;
    end else begin
      cx = x;
      cy = y;
      cz = 0;
    end
    cx = sext(cx << 2, internal);
    cy = sext(cy << 2, internal);
    for (int i = 0; i < 16; i++) begin
      if (cy >= 0) begin
        nx = cx + (cy >>> i);
        cy = cy - (cx >>> i);
        cz = cz + ANGLE[i];
      end else begin
        nx = cx - (cy >>> i);
        cy = cy + (cx >>> i);
        cz = cz - ANGLE[i];
      end
      cx = sext(nx, internal);
      cy = sext(cy, internal);
      cz = cz & 64'hF_FFFF;
    end
    return int'(sext((cz + 8) >> 4, 16));
  endfunction

  function automatic int sample_phase(logic [15:0] i, logic [15:0] q);
    return cordic(longint'($signed(i)), longint'($signed(q)), 16);
  endfunction

  // ramp reference
  localparam int QUARTER [9] = '{0, 6393, 12539, 18204, 23170, 27245, 30273, 32137, 32767};

  function automatic int ramp_sin(int m);
    int r, a, v;
    r = m % 32;
    a = r % 16;
    v = (a <= 8) ? QUARTER[a] : QUARTER[16 - a];
    return (r < 16) ? v : -v;
  endfunction

  function automatic int ramp_cos(int m);
    return ramp_sin(m + 8);
  endfunction

  function automatic int reference_index(int quanta, int k);
    return (quanta * k) % 32;
  endfunction

  // flux phase of the final sums
  function automatic int flux_phase(int si, int sq);
    int shift;
    shift = 0;
    while (shift < 14 && !(fits(longint'(si >>> shift), 18) && fits(longint'(sq >>> shift), 18)))
      shift++;
    return cordic(longint'(si >>> shift), longint'(sq >>> shift), 18);
  endfunction

  // unwrap against the previous word
  function automatic logic [15:0] unwrap(logic [15:0] previous, int phase);
    int f12, step;
    f12  = ((phase + 8) >>> 4) & 12'hFFF;
    step = int'(sext(longint'(f12 - int'(previous[11:0])), 12));
    return 16'(int'(previous) + step);
  endfunction

  // slope trigger and record fit, one flux word of one channel
  function automatic bit fit_step(inout logic [15:0] state, inout logic [63:0] history,
                                  input logic [15:0] word, input bit enable,
                                  input logic [15:0] threshold, input bit polarity,
                                  input logic [7:0] taps,
                                  input logic [15:0] template, input logic [15:0] derivative,
                                  output int energy, output int slope_sum);
    int count, tap, baseline, excess;
    longint et, ed;
    logic [15:0] slope;

    energy = 0;
    slope_sum = 0;
    if (!state[15]) begin
      count = int'(state[14:12]);
      slope = word - history[31:16];

      // POLARITY 1 fires strictly below the threshold
      if (enable && count >= 4 && (($signed(slope) >= $signed(threshold)) != polarity)) begin
        baseline = (int'($signed(history[15:0])) + int'($signed(history[31:16])) +
                    int'($signed(history[47:32])) + int'($signed(history[63:48]))) >>> 3;
        state = {1'b1, 15'(baseline)};
        tap = 0;
        et = 0;
        ed = 0;
      end else begin
        history = {history[47:0], word};
        count = (count >= 4) ? 4 : count + 1;
        state = {1'b0, 3'(count), 12'h000};
        return 0;
      end
    end else begin
      tap = int'(history[63:56]);
      et = sext(longint'(history[55:28]), 28);
      ed = sext(longint'(history[27:0]), 28);
    end

    // accumulate this tap
    baseline = int'($signed(state[14:0]));
    excess = int'($signed(word)) - 2 * baseline;
    et = sext(et + ((longint'($signed(template)) * excess) >>> 13), 28);
    ed = sext(ed + ((longint'($signed(derivative)) * excess) >>> 13), 28);

    // close or advance
    if (tap >= int'(taps)) begin
      state = '0;
      history = '0;
      energy = int'(et);
      slope_sum = int'(ed);
      return 1;
    end
    history = {8'(tap + 1), 28'(et), 28'(ed)};
    return 0;
  endfunction

  // arrival-time fraction
  function automatic int arrival_fraction(int energy, int slope_sum);
    longint magnitude_e, magnitude_d, ratio;
    if (energy == 0) return 0;
    magnitude_e = (energy < 0) ? -longint'(energy) : longint'(energy);
    magnitude_d = (slope_sum < 0) ? -longint'(slope_sum) : longint'(slope_sum);
    ratio = (magnitude_d * 4096) / magnitude_e;
    if (ratio > 32767) ratio = 32767;
    if ((energy < 0) != (slope_sum < 0)) ratio = -ratio;
    return int'(ratio);
  endfunction

  // timestamp from a period tag
  function automatic longint extend_tag(longint latched, int tag);
    longint delta;
    delta = sext(longint'((tag - int'(latched & 15)) & 15), 4);
    return (latched + delta) & 64'hFFFF_FFFF_FFFF;
  endfunction

  // synthetic resonator sample
  localparam real TWO_PI = 6.283185307179586;

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic logic [31:0] resonator_sample(real flux, int quanta, int k,
                                                   real swing, real amplitude);
    real ramp, phase;
    int  i, q;
    ramp  = real'(reference_index(quanta, k)) / 32.0;
    phase = swing * $cos(TWO_PI * (ramp - flux));
    i = round_real(amplitude * $cos(TWO_PI * phase));
    q = round_real(amplitude * $sin(TWO_PI * phase));
    return {16'(q), 16'(i)};
  endfunction

  // samples on the axes, at full scale and around the origin, as {Q, I}
  localparam logic [31:0] EDGE_SAMPLES [12] = '{
    {16'sd0,      -16'sd32768}, {-16'sd32768, -16'sd32768}, {16'sd32767,  -16'sd32768},
    {-16'sd32768, 16'sd0},      {16'sd0,      16'sd0},      {16'sd0,      -16'sd1},
    {-16'sd1,     -16'sd1},     {16'sd1,      -16'sd1},     {-16'sd32768, 16'sd32767},
    {16'sd1,      -16'sd20000}, {-16'sd1,     -16'sd20000}, {16'sd32767,  16'sd0}
  };

  function automatic logic [31:0] edge_sample(int n);
    return EDGE_SAMPLES[n % 12];
  endfunction

endpackage
