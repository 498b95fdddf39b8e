// Flux readout testbench

`timescale 1ns / 1ps

module flux_readout_tb;
  import flux_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk;
  // Start both resets high, so that their assertion is an edge that clears every flop at once
  logic         core_rst_n = 1'b1;
  logic [255:0] sample_tdata;
  logic [3:0]   sample_tuser;
  logic [3:0]   sample_tvalid;
  logic [127:0] flux_tdata;
  logic [27:0]  flux_tuser;
  logic [3:0]   flux_tvalid;
  logic [63:0]  event_tdata;
  logic         event_tvalid;
  logic         event_tlast;
  logic         event_tready;
  logic         pclk;
  logic         presetn = 1'b1;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         ramp_start;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_run;
  logic         mbist_done;
  logic         mbist_fail;

  flux_readout dut (.*);

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  real    period_ns;
  longint watchdog_us;
  bit     check_outputs;

  // the processes below wait for this value, which no random or all-ones start can hold
  localparam int unsigned BENCH_KEY = 32'h5EED_F1A5;
  int unsigned bench_key;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // bench random numbers, one generator a process so runs repeat on every simulator
  longint unsigned random_state;
  longint unsigned noise_state;
  longint unsigned ready_state;

  function automatic int unsigned xorshift(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int unsigned random32();
    return xorshift(random_state);
  endfunction

  function automatic int unsigned noise32();
    return xorshift(noise_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random32()) / 4294967296.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // pclk is asynchronous, so start it at an odd phase
  // In test mode the APB domain runs on core_clk, so the APB master follows core_clk there.
  initial begin
    pclk = 1'b0;
    #7.3;
    if (test_mode) forever @(core_clk) pclk = core_clk;
    else forever #10.0 pclk = ~pclk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // time of the last core_clk edge
  real core_edge_ns;
  always @(posedge core_clk) core_edge_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Register shadows and the bench's model of the core
  // ---------------------------------------------------------------------------

  // partition registers
  int          quanta    [4];
  logic [15:0] threshold [4];
  bit          enable    [4];
  bit          polarity  [4];
  logic [7:0]  taps      [4];
  bit          set_in_use[4];
  logic [31:0] template_word [4][2][256];
  bit          template_known[4][2][256];
  logic [31:0] scratch;

  // capture
  logic [9:0]  capture_select;
  logic [9:0]  capture_post;
  bit          capture_armed;
  bit          capture_triggered;
  bit          capture_done;
  int          capture_pointer;
  int          capture_left;
  logic [15:0] capture_data   [1024];
  bit          capture_written[1024];

  // stream position per partition
  bit          model_run;
  bit          mbist_active;
  bit          sync        [4];
  int          position    [4];
  int          tag         [4];
  bit          complete    [4];
  int          period_index[4];
  longint      period_cycle[4][64];
  longint      latched     [4];
  longint      ramp_count;
  longint      last_ramp_cycle;
  longint      release_cycle;
  longint      accept_cycle;
  longint      core_reset_cycle;
  longint      done_fall_cycle;
  int          run_cycles;
  int          reference_run_cycles;

  // sums, unwrap state, trigger state and history
  int          sum_i   [4][2][128];
  int          sum_q   [4][2][128];
  int          done_i  [4][2][128];
  int          done_q  [4][2][128];
  bit          done_valid[4];
  logic [15:0] flux_word[4][2][128];
  logic [15:0] trigger_state[4][2][128];
  logic [63:0] history  [4][2][128];
  int          fire_index[4][2][128];

  // A TRIGGER write planned inside the walk of a period: channels before the first of the
  // window decide with the old POLARITY, channels after the last with the new one, and the
  // window between them holds the decisions that may meet the transfer.
  int          switch_period[4];
  int          switch_first [4];
  int          switch_last  [4];
  bit          switch_value [4];
  int          switch_either[4];

  // expected outputs
  typedef struct packed {
    int          channel;
    logic [31:0] data;
    longint      cycle;
    int          index;
  } flux_entry_t;

  typedef struct packed {
    int     partition;
    int     lane;
    int     channel;
    longint stamp;
    int     energy;
    int     fraction;
    int     index;
  } event_entry_t;

  flux_entry_t  flux_expected [4][$];
  flux_entry_t  walk_words    [4][$];
  event_entry_t event_expected[4][$];

  // output statistics
  int     flux_lane_good [4];
  int     flux_seen      [4];
  longint last_word_cycle [4];
  int     last_word_period[4];
  int     figure_periods;
  int     max_latency;
  int     events_generated;
  int     saturated_events;
  int     negative_events;
  int     events_delivered;
  int     events_lost;
  bit     drop_mode;
  bit     flush_pending;
  int     flush_allow;

  function automatic void clear_expected();
    for (int p = 0; p < 4; p++) begin
      flux_expected[p].delete();
      walk_words[p].delete();
      event_expected[p].delete();
    end
  endfunction

  function automatic void clear_channel_state();
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++) begin
          flux_word[p][l][c]     = '0;
          trigger_state[p][l][c] = '0;
          history[p][l][c]       = '0;
          fire_index[p][l][c]    = -1;
        end
  endfunction

  function automatic void reset_registers();
    for (int p = 0; p < 4; p++) begin
      quanta[p]     = 1;
      threshold[p]  = 16'h7FFF;
      enable[p]     = 1'b0;
      polarity[p]   = 1'b0;
      taps[p]       = 8'd15;
      set_in_use[p] = 1'b0;
    end
    capture_select    = '0;
    capture_post      = 10'd512;
    capture_armed     = 1'b0;
    capture_triggered = 1'b0;
    capture_done      = 1'b0;
    capture_pointer   = 0;
    capture_left      = 0;
  endfunction

  // core reset asserted
  function automatic void model_core_reset();
    model_run = 1'b0;
    mbist_active = 1'b0;
    core_reset_cycle = cycle;
    done_fall_cycle = -1;
    ramp_count = 0;
    for (int p = 0; p < 4; p++) begin
      sync[p] = 1'b0;
      latched[p] = 0;
      done_valid[p] = 1'b0;
    end
    clear_expected();
    clear_channel_state();
    reset_registers();
    for (int p = 0; p < 4; p++) switch_period[p] = -1;
    events_generated = 0;
    events_delivered = 0;
    events_lost = 0;
    flush_pending = 1'b0;
    flush_allow = 0;
  endfunction

  // core reset released; the clear walk follows
  function automatic void model_core_release();
    release_cycle = cycle;
    accept_cycle = cycle + 300;
    model_run = 1'b1;
  endfunction

  function automatic void model_mbist_start();
    int pending;
    pending = 0;
    for (int p = 0; p < 4; p++) pending += flux_expected[p].size();
    if (pending != 0) fail($sformatf("bench: MBIST started with %0d flux words in flight", pending));
    mbist_active = 1'b1;
    model_run = 1'b0;
    for (int p = 0; p < 4; p++) begin
      sync[p] = 1'b0;
      done_valid[p] = 1'b0;
      flux_expected[p].delete();
      walk_words[p].delete();
    end
    drop_mode = 1'b1;
    flush_pending = 1'b1;
    flush_allow = event_tvalid ? 1 : 0;
    capture_armed = 1'b0;
    capture_triggered = 1'b0;
    capture_done = 1'b0;
    capture_pointer = 0;
  endfunction

  // MBIST overwrote every memory, so templates are unknown until written
  function automatic void model_mbist_end();
    mbist_active = 1'b0;
    model_run = 1'b1;
    accept_cycle = cycle + 300;
    clear_channel_state();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 256; j++) template_known[p][s][j] = 1'b0;
  endfunction

  // queued events that the flush removed
  function automatic void retire_flushed_events();
    for (int p = 0; p < 4; p++) begin
      events_lost += event_expected[p].size();
      event_expected[p].delete();
    end
    flush_pending = 1'b0;
  endfunction

  function automatic void start_period(int p, bit by_tuser, int new_tag);
    if (sync[p] && complete[p]) begin
      done_i[p] = sum_i[p];
      done_q[p] = sum_q[p];
      done_valid[p] = 1'b1;
    end else begin
      done_valid[p] = 1'b0;
    end
    walk_words[p].delete();
    if (by_tuser && !sync[p]) period_index[p] = 0;
    else period_index[p]++;
    if (period_index[p] < 64) period_cycle[p][period_index[p]] = cycle;
    position[p] = 0;
    tag[p] = new_tag & 15;
    complete[p] = 1'b0;
  endfunction

  function automatic logic [15:0] lane_template(int p, int lane_tap, bit derivative);
    logic [31:0] word;
    word = template_word[p][set_in_use[p]][lane_tap];
    return derivative ? word[31:16] : word[15:0];
  endfunction

  // A decision that may meet a TRIGGER write can use either POLARITY, so the bench
  // arranges these channels to come out the same at both values and checks that they do.
  function automatic void check_either_polarity(int p, int l, int c, logic [15:0] word, int lane_tap);
    logic [15:0] state_old, state_new;
    logic [63:0] history_old, history_new;
    int          energy_old, energy_new, slope_old, slope_new;
    bit          closed_old, closed_new;

    state_old = trigger_state[p][l][c];
    state_new = state_old;
    history_old = history[p][l][c];
    history_new = history_old;
    closed_old = fit_step(state_old, history_old, word, enable[p], threshold[p], polarity[p], taps[p],
                          lane_template(p, lane_tap, 1'b0), lane_template(p, lane_tap, 1'b1),
                          energy_old, slope_old);
    closed_new = fit_step(state_new, history_new, word, enable[p], threshold[p], switch_value[p],
                          taps[p], lane_template(p, lane_tap, 1'b0), lane_template(p, lane_tap, 1'b1),
                          energy_new, slope_new);
    if (closed_old != closed_new || state_old !== state_new || history_old !== history_new ||
        energy_old != energy_new || slope_old != slope_new)
      fail($sformatf("bench: p%0d l%0d c%0d decides by POLARITY inside the window of a TRIGGER write",
                     p, l, c));
    switch_either[p]++;
  endfunction

  // trigger and fit of one channel in the walk
  function automatic void walk_channel(int p, int c, logic [15:0] words[2]);
    for (int l = 0; l < 2; l++) begin
      int          lane_tap, energy, slope_sum;
      bit          closed, was_open, lane_polarity;
      event_entry_t item;

      was_open = trigger_state[p][l][c][15];
      lane_tap = was_open ? int'(history[p][l][c][63:56]) : 0;
      lane_polarity = polarity[p];
      if (switch_period[p] == period_index[p] && c >= switch_first[p]) begin
        if (c <= switch_last[p]) check_either_polarity(p, l, c, words[l], lane_tap);
        lane_polarity = switch_value[p];
      end
      closed = fit_step(trigger_state[p][l][c], history[p][l][c], words[l], enable[p],
                        threshold[p], lane_polarity, taps[p], lane_template(p, lane_tap, 1'b0),
                        lane_template(p, lane_tap, 1'b1), energy, slope_sum);
      if (!was_open && (closed || trigger_state[p][l][c][15])) fire_index[p][l][c] = period_index[p];
      if ((closed || trigger_state[p][l][c][15]) && !template_known[p][set_in_use[p]][lane_tap])
        fail($sformatf("bench: partition %0d set %0d tap %0d used before it was written",
                       p, set_in_use[p], lane_tap));

      if (closed) begin
        item.partition = p;
        item.lane      = l;
        item.channel   = c;
        item.stamp     = extend_tag(latched[p], tag[p]);
        item.energy    = energy;
        item.fraction  = arrival_fraction(energy, slope_sum);
        item.index     = period_index[p];
        event_expected[p].push_back(item);
        events_generated++;
        if (item.fraction == 32767 || item.fraction == -32767) saturated_events++;
        if (item.energy < 0) negative_events++;
        if (capture_armed && !capture_triggered && !capture_done &&
            capture_select == 10'({p[1:0], l[0], c[6:0]})) begin
          capture_triggered = 1'b1;
          capture_left = int'(capture_post);
          if (capture_left == 0) capture_done = 1'b1;
        end
      end
    end
  endfunction

  // sample 31 of a channel: flux word and capture, then the walk after channel 127
  function automatic void finish_channel(int p, int c);
    logic [15:0] words[2];
    flux_entry_t entry;

    for (int l = 0; l < 2; l++) begin
      words[l] = unwrap(flux_word[p][l][c], flux_phase(sum_i[p][l][c], sum_q[p][l][c]));
      flux_word[p][l][c] = words[l];
    end
    entry.channel = c;
    entry.data    = {words[1], words[0]};
    entry.cycle   = cycle;
    entry.index   = period_index[p];
    flux_expected[p].push_back(entry);
    walk_words[p].push_back(entry);

    for (int l = 0; l < 2; l++) begin
      if (capture_armed && !capture_done && capture_select == 10'({p[1:0], l[0], c[6:0]})) begin
        capture_data[capture_pointer] = words[l];
        capture_written[capture_pointer] = 1'b1;
        capture_pointer = (capture_pointer + 1) % 1024;
        if (capture_triggered) begin
          capture_left--;
          if (capture_left <= 0) capture_done = 1'b1;
        end
      end
    end

    // a period cut short before channel 127 starts no walk, and start_period drops its words
    if (c == CHANNELS - 1) begin
      complete[p] = 1'b1;
      for (int n = 0; n < walk_words[p].size(); n++) begin
        logic [15:0] lane_words[2];
        lane_words[0] = walk_words[p][n].data[15:0];
        lane_words[1] = walk_words[p][n].data[31:16];
        walk_channel(p, walk_words[p][n].channel, lane_words);
      end
      walk_words[p].delete();
    end
  endfunction

  // one valid beat at the partition's input
  function automatic void model_beat(int p, bit tuser, logic [63:0] data);
    int channel, k, m, phase;
    if (tuser) begin
      if (cycle < accept_cycle)
        fail($sformatf("bench: sample_tuser of partition %0d too soon after a reset or MBIST", p));
      if (cycle - last_ramp_cycle < 32)
        fail($sformatf("bench: sample_tuser of partition %0d too close to ramp_start", p));
      if (!sync[p] && flush_pending) retire_flushed_events();
      start_period(p, 1'b1, int'(ramp_count & 15));
      latched[p] = ramp_count;
      sync[p] = 1'b1;
    end else begin
      if (!sync[p]) return;
      position[p]++;
      if (position[p] == PERIOD_BEATS) start_period(p, 1'b0, tag[p] + 1);
    end

    channel = position[p] % CHANNELS;
    k = position[p] / CHANNELS;
    m = reference_index(quanta[p], k);
    for (int l = 0; l < 2; l++) begin
      int term_i, term_q;
      phase  = sample_phase(data[32 * l +: 16], data[32 * l + 16 +: 16]);
      term_i = (phase * ramp_cos(m)) >>> 5;
      term_q = (phase * ramp_sin(m)) >>> 5;
      if (k == 0) begin
        sum_i[p][l][channel] = term_i;
        sum_q[p][l][channel] = term_q;
      end else begin
        sum_i[p][l][channel] += term_i;
        sum_q[p][l][channel] += term_q;
      end
    end
    if (k == SAMPLES - 1) finish_channel(p, channel);
  endfunction

  // ---------------------------------------------------------------------------
  // Sample stream and ramp strobe
  // ---------------------------------------------------------------------------

  bit  gen_enable [4];
  bit  gen_restart[4];
  bit  gen_block  [4];
  int  gen_delay  [4];
  int  gen_beat   [4];
  int  gen_length [4];
  int  gen_period [4];
  bit  gen_first  [4];
  int  gen_gap    [4];
  int  gen_quanta [4];
  bit  gen_idle_tuser;
  bit  gen_idle_tuser_high;
  bit  gen_edge;
  int  left_samples[2];
  int  schedule_length[4][64];
  bit  schedule_tuser [4][64];

  real base_flux   [4][2][128];
  int  pulse_period[4][2][128];
  real pulse_height[4][2][128];
  real amplitude   [4][2][128];
  real swing;

  bit  ramp_auto;
  int  ramp_lead;
  bit  ramp_request;
  bit  ramp_pending;
  bit  ramp_force;
  bit  ramp_level;

  function automatic real channel_flux(int p, int l, int c, int period);
    int age;
    age = period - pulse_period[p][l][c];
    if (age < 0) return base_flux[p][l][c];
    return base_flux[p][l][c] + pulse_height[p][l][c] * $exp(-real'(age) / 1.5);
  endfunction

  function automatic int scheduled_length(int p, int period);
    return (period >= 0 && period < 64) ? schedule_length[p][period] : PERIOD_BEATS;
  endfunction

  function automatic bit scheduled_tuser(int p, int period);
    return (period >= 0 && period < 64) ? schedule_tuser[p][period] : 1'b1;
  endfunction

  // ramp_start stays clear of every partition's period start
  function automatic bit ramp_clear();
    for (int p = 0; p < 4; p++)
      if (gen_enable[p] && (gen_beat[p] < 64 || gen_length[p] - gen_beat[p] < 64)) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge core_clk) if (bench_key == BENCH_KEY) begin
    logic [255:0] data;
    logic [3:0]   user;
    logic [3:0]   valid;
    bit           rise;

    data = {noise32(), noise32(), noise32(), noise32(), noise32(), noise32(), noise32(),
            noise32()};
    user = '0;
    valid = '0;
    for (int p = 0; p < 4; p++) begin
      if (gen_enable[p] && gen_restart[p] && gen_delay[p] == 0) begin
        gen_restart[p] = 1'b0;
        gen_beat[p]    = 0;
        gen_period[p]  = 0;
        gen_first[p]   = 1'b1;
        gen_length[p]  = scheduled_length(p, 0);
      end
      if (gen_idle_tuser) user[p] = noise32() % 8 == 0;
      if (gen_idle_tuser_high) user[p] = 1'b1;
      if (!gen_enable[p]) continue;
      if (gen_delay[p] > 0) begin
        gen_delay[p]--;
        continue;
      end
      if (gen_gap[p] > 0 && noise32() % 1000 < 32'(gen_gap[p])) continue;

      valid[p] = 1'b1;
      user[p]  = gen_beat[p] == 0 && gen_first[p] && !gen_block[p];
      for (int l = 0; l < 2; l++) begin
        int c, k;
        c = gen_beat[p] % CHANNELS;
        k = (gen_beat[p] / CHANNELS) % SAMPLES;
        data[64 * p + 32 * l +: 32] = resonator_sample(channel_flux(p, l, c, gen_period[p]),
                                                       gen_quanta[p], k, swing,
                                                       amplitude[p][l][c]);
        if (gen_edge && c % 8 == 5) data[64 * p + 32 * l +: 32] = edge_sample(k + c / 8 + 5 * l);
        if (data[64 * p + 32 * l + 15]) left_samples[l]++;
      end
      gen_beat[p]++;
      if (gen_beat[p] >= gen_length[p]) begin
        gen_beat[p] = 0;
        gen_period[p]++;
        gen_first[p]  = scheduled_tuser(p, gen_period[p]);
        gen_length[p] = scheduled_length(p, gen_period[p]);
      end
    end
    sample_tdata  = data;
    sample_tuser  = user;
    sample_tvalid = valid;

    // ramp strobe, one cycle wide
    if (ramp_auto && gen_enable[0] && valid[0] && gen_beat[0] == gen_length[0] - ramp_lead)
      ramp_pending = 1'b1;
    if (ramp_request) begin
      ramp_request = 1'b0;
      ramp_pending = 1'b1;
    end
    rise = 1'b0;
    if (ramp_level) ramp_level = 1'b0;
    else if (ramp_pending && (ramp_force || ramp_clear())) begin
      ramp_pending = 1'b0;
      ramp_level = 1'b1;
      rise = 1'b1;
    end
    ramp_start = ramp_level;
    if (rise && core_rst_n) begin
      if (cycle < release_cycle + 10) fail("bench: ramp_start too close to a core reset release");
      ramp_count++;
      last_ramp_cycle = cycle;
    end

    for (int p = 0; p < 4; p++)
      if (valid[p] && model_run) model_beat(p, user[p], data[64 * p +: 64]);
  end

  // ---------------------------------------------------------------------------
  // Flux word checker
  // ---------------------------------------------------------------------------

  always @(negedge core_clk) if (bench_key == BENCH_KEY) begin
    for (int p = 0; p < 4; p++) begin
      if (!check_outputs) continue;
      if (!core_rst_n) begin
        if (flux_tvalid[p] !== 1'b0 && cycle - core_reset_cycle >= 2)
          fail($sformatf("flux_tvalid[%0d] high during core reset", p));
        continue;
      end
      if ($isunknown(flux_tvalid[p])) fail($sformatf("flux_tvalid[%0d] unknown", p));
      if (flux_tvalid[p] === 1'b1) begin
        flux_entry_t entry;
        int          channel, latency;
        logic [31:0] data;
        if ($isunknown({flux_tuser[7 * p +: 7], flux_tdata[32 * p +: 32]}))
          fail($sformatf("partition %0d: flux word with unknown bits", p));
        channel = int'(flux_tuser[7 * p +: 7]);
        data = flux_tdata[32 * p +: 32];
        if (flux_expected[p].size() == 0) begin
          fail($sformatf("partition %0d: unexpected flux word channel %0d data %08h", p, channel, data));
        end else begin
          entry = flux_expected[p].pop_front();
          latency = int'(cycle - entry.cycle);
          if (latency > max_latency) max_latency = latency;
          flux_seen[p]++;
          if (channel != entry.channel || data !== entry.data) begin
            fail($sformatf("partition %0d: flux word channel %0d data %08h, expected channel %0d data %08h",
                           p, channel, data, entry.channel, entry.data));
          end else begin
            if (entry.index < figure_periods) flux_lane_good[p] += 2;
          end
          if (entry.channel == CHANNELS - 1) begin
            last_word_cycle[p] = cycle;
            last_word_period[p] = entry.index;
          end
        end
      end
      if (flux_expected[p].size() != 0 && cycle - flux_expected[p][0].cycle > 64) begin
        fail($sformatf("partition %0d: flux word of channel %0d missing", p, flux_expected[p][0].channel));
        void'(flux_expected[p].pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Span of the workload in which every record is open
  // ---------------------------------------------------------------------------

  // The model's walk runs as it takes sample 31 of channel 127. The design's walk starts once
  // that channel's flux word is written, so at most the longest flux latency later, and ends
  // 3,840 cycles after its start. Every record is therefore open from the last opening walk of
  // the model plus both, until the model's first walk that closes a record. Sign-off takes the
  // workload's power over this span.
  localparam int WALK_CYCLES = 3840;

  real all_open_ns   [4];
  real first_close_ns[4];
  bit  span_printed;

  initial begin
    span_printed = 1'b0;
    for (int p = 0; p < 4; p++) begin
      all_open_ns[p] = -1.0;
      first_close_ns[p] = -1.0;
    end
  end

  always @(posedge core_clk) if (bench_key == BENCH_KEY && test_name == "workload" && !span_printed) begin
    real from_ns, to_ns;
    bit  closed_everywhere;

    // note when each partition has every record open, and when the first one closes
    for (int p = 0; p < 4; p++) begin
      int open;
      open = 0;
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++) open += int'(trigger_state[p][l][c][15]);
      if (all_open_ns[p] < 0.0 && open == 2 * CHANNELS) all_open_ns[p] = $realtime;
      if (all_open_ns[p] >= 0.0 && first_close_ns[p] < 0.0 && open < 2 * CHANNELS) first_close_ns[p] = $realtime;
    end

    // print the span once every partition has closed a record
    closed_everywhere = 1'b1;
    for (int p = 0; p < 4; p++) closed_everywhere &= first_close_ns[p] >= 0.0;
    if (closed_everywhere) begin
      from_ns = 0.0;
      to_ns = first_close_ns[0];
      for (int p = 0; p < 4; p++) begin
        if (all_open_ns[p] > from_ns) from_ns = all_open_ns[p];
        if (first_close_ns[p] < to_ns) to_ns = first_close_ns[p];
      end
      from_ns += real'(max_latency + WALK_CYCLES) * period_ns;
      note($sformatf("workload: every record is open from %0.1f to %0.1f ns", from_ns, to_ns));
      $display("FIGURE records_open_from_ns %0.1f", from_ns);
      $display("FIGURE records_open_to_ns %0.1f", to_ns);
      span_printed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event checker and sink
  // ---------------------------------------------------------------------------

  typedef enum { READY_HIGH, READY_LOW, READY_RANDOM } ready_mode_t;
  ready_mode_t ready_mode;
  int          ready_permille;
  bit          hold_pending;
  logic [64:0] hold_beat;
  bit          have_first;
  logic [63:0] first_beat;

  function automatic string event_text(event_entry_t item);
    return $sformatf("p%0d l%0d c%0d stamp %0d ET %0d F %0d", item.partition, item.lane,
                     item.channel, item.stamp, item.energy, item.fraction);
  endfunction

  function automatic void match_event(event_entry_t got);
    int p, found;
    p = got.partition;
    found = -1;
    for (int i = 0; i < event_expected[p].size(); i++) begin
      event_entry_t want;
      want = event_expected[p][i];
      if (want.lane == got.lane && want.channel == got.channel && want.stamp == got.stamp &&
          want.energy == got.energy && want.fraction == got.fraction) begin
        found = i;
        break;
      end
      // lanes of one channel close in one slot and may leave in either order
      if (!drop_mode && !(i == 0 && event_expected[p].size() > 1 &&
                          event_expected[p][1].channel == want.channel &&
                          event_expected[p][1].index == want.index)) break;
    end
    if (found < 0) begin
      if (event_expected[p].size() == 0)
        fail($sformatf("unexpected event %s", event_text(got)));
      else
        fail($sformatf("event %s, expected %s", event_text(got), event_text(event_expected[p][0])));
      return;
    end

    // entries passed over were dropped, except the other lane of the same slot
    if (found > 0) begin
      event_entry_t keep[$];
      event_entry_t want;
      want = event_expected[p][found];
      for (int i = 0; i < found; i++) begin
        if (event_expected[p][i].channel == want.channel && event_expected[p][i].index == want.index)
          keep.push_back(event_expected[p][i]);
        else
          events_lost++;
      end
      for (int i = 0; i <= found; i++) void'(event_expected[p].pop_front());
      for (int i = keep.size() - 1; i >= 0; i--) event_expected[p].push_front(keep[i]);
    end else begin
      void'(event_expected[p].pop_front());
    end
    events_delivered++;
  endfunction

  always @(negedge core_clk) if (bench_key == BENCH_KEY) begin
    bit ready;
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW:  ready = 1'b0;
      default:    ready = xorshift(ready_state) % 1000 < 32'(ready_permille);
    endcase
    event_tready = ready;

    if (!check_outputs) begin
      hold_pending = 1'b0;
      have_first = 1'b0;
    end else if (!core_rst_n) begin
      if (event_tvalid !== 1'b0 && cycle - core_reset_cycle >= 2) fail("event_tvalid high during core reset");
      hold_pending = 1'b0;
      have_first = 1'b0;
    end else begin
      if ($isunknown(event_tvalid)) fail("event_tvalid unknown");
      if (event_tvalid === 1'b1 && $isunknown({event_tlast, event_tdata}))
        fail("event beat with unknown bits");
      if (hold_pending && (event_tvalid !== 1'b1 || {event_tlast, event_tdata} !== hold_beat))
        fail($sformatf("event beat %017h changed before it was taken", hold_beat));
      hold_pending = 1'b0;
      if (event_tvalid && !ready) begin
        hold_pending = 1'b1;
        hold_beat = {event_tlast, event_tdata};
      end
      if (event_tvalid && ready) begin
        if (!have_first) begin
          if (event_tlast) fail("event_tlast on the first beat of an event");
          if (event_tdata[63:58] != 0) fail($sformatf("event beat 0 %016h has bits 63:58 set", event_tdata));
          first_beat = event_tdata;
          have_first = 1'b1;
        end else begin
          event_entry_t got;
          if (!event_tlast) fail("event_tlast missing on the second beat of an event");
          if (event_tdata[63:48] != 0) fail($sformatf("event beat 1 %016h has bits 63:48 set", event_tdata));
          got.partition = int'(first_beat[57:56]);
          got.lane      = int'(first_beat[55]);
          got.channel   = int'(first_beat[54:48]);
          got.stamp     = longint'(first_beat[47:0]);
          got.energy    = int'($signed(event_tdata[31:0]));
          got.fraction  = int'($signed(event_tdata[47:32]));
          got.index     = 0;
          have_first = 1'b0;
          if (flush_pending) begin
            if (flush_allow == 0) fail($sformatf("event %s after the MBIST flush", event_text(got)));
            else flush_allow--;
          end
          match_event(got);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST pins
  // ---------------------------------------------------------------------------

  bit     done_previous;
  int     done_rises;
  longint done_rise_cycle;

  always @(negedge core_clk) if (bench_key == BENCH_KEY) begin
    if (check_outputs && core_rst_n && cycle - release_cycle > 4) begin
      if ($isunknown({mbist_done, mbist_fail})) fail("mbist_done or mbist_fail unknown");
      if (mbist_fail) fail("mbist_fail high");
      if (!mbist_done && done_previous) done_fall_cycle = cycle;
      if (mbist_done && !done_previous) begin
        done_rises++;
        done_rise_cycle = cycle;
        run_cycles = (done_fall_cycle >= 0) ? int'(cycle - done_fall_cycle) : -1;
        done_fall_cycle = -1;
        if (mbist_active) model_mbist_end();
        else fail("mbist_done rose with no run started");
      end
    end
    done_previous = core_rst_n ? mbist_done : 1'b0;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  localparam int APB_TIMEOUT = 3000;
  int  last_waits;
  real apb_edge_time;

  task automatic align_pclk();
    @(negedge pclk);
    apb_edge_time = $realtime;
  endtask

  // starts at once when called at the falling edge where the last one ended
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    if ($realtime != apb_edge_time) align_pclk();
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1) begin
        if ($isunknown(apb_pready)) fail($sformatf("apb_pready unknown at %04h", address));
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s at %04h never completed", write ? "write" : "read", address));
          aborted = 1'b1;
          break;
        end
      end
      last_waits = waits;
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at %04h", address));
      @(negedge pclk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_edge_time = $realtime;
  endtask

  // register effect of a completed write
  function automatic void shadow_write(logic [15:0] address, logic [31:0] value);
    int p, offset;
    if (address == ADDR_SCRATCH) scratch = value;
    if (address == ADDR_CAPTURE_SELECT) capture_select = value[9:0];
    if (address == ADDR_CAPTURE_POST) capture_post = value[9:0];
    if (address == ADDR_CAPTURE_CTRL) begin
      if (value[0]) begin
        capture_armed = 1'b1;
        capture_triggered = 1'b0;
        capture_done = 1'b0;
        capture_pointer = 0;
        for (int n = 0; n < 1024; n++) capture_written[n] = 1'b0;
      end
      if (value[1] && capture_armed && !capture_triggered && !capture_done) begin
        capture_triggered = 1'b1;
        capture_left = int'(capture_post);
        if (capture_left == 0) capture_done = 1'b1;
      end
    end
    if (address >= 16'h8000) begin
      p = int'(address - 16'h8000) / 16'h2000;
      offset = int'(address - partition_base(p));
      case (offset)
        OFFSET_RAMP: quanta[p] = int'(value[4:0]);
        OFFSET_TRIGGER: begin
          threshold[p] = value[15:0];
          enable[p] = value[16];
          polarity[p] = value[17];
        end
        OFFSET_RECORD: begin
          taps[p] = value[7:0];
          set_in_use[p] = value[8];
        end
        default: ;
      endcase
      if (offset >= OFFSET_TEMPLATES && offset < OFFSET_TEMPLATES + 16'h0800) begin
        int s, j;
        s = (offset - OFFSET_TEMPLATES) / 1024;
        j = ((offset - OFFSET_TEMPLATES) / 4) % 256;
        template_word[p][s][j] = value;
        template_known[p][s][j] = 1'b1;
      end
    end
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          error, aborted;
    apb_transfer(1'b1, address, value, rdata, error, aborted);
    if (aborted) fail($sformatf("APB write %04h aborted", address));
    else if (error) fail($sformatf("APB write %04h answered with pslverr", address));
    else shadow_write(address, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error, aborted;
    apb_transfer(1'b0, address, '0, value, error, aborted);
    if (aborted) fail($sformatf("APB read %04h aborted", address));
    else if (error) fail($sformatf("APB read %04h answered with pslverr", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // an access that must answer with pslverr and read data 0
  task automatic reg_expect_error(bit write, logic [15:0] address, int max_waits, string what);
    logic [31:0] value;
    bit          error, aborted;
    apb_transfer(write, address, 32'hA5A5_0F0F, value, error, aborted);
    if (aborted) fail($sformatf("%s: access %04h aborted", what, address));
    else if (!error || value !== 0)
      fail($sformatf("%s: access %04h gave pslverr %0b data %08h, expected pslverr and 0",
                     what, address, error, value));
    else if (last_waits > max_waits)
      fail($sformatf("%s: access %04h took %0d wait states", what, address, last_waits));
  endtask

  function automatic logic [31:0] partition_register(int p, logic [15:0] offset);
    case (offset)
      OFFSET_RAMP:    return {27'd0, 5'(quanta[p])};
      OFFSET_TRIGGER: return {14'd0, polarity[p], enable[p], threshold[p]};
      OFFSET_RECORD:  return {23'd0, set_in_use[p], taps[p]};
      default:        return '0;
    endcase
  endfunction

  task automatic check_partition_registers(int p);
    reg_expect(partition_base(p) + OFFSET_RAMP, partition_register(p, OFFSET_RAMP), "RAMP");
    reg_expect(partition_base(p) + OFFSET_TRIGGER, partition_register(p, OFFSET_TRIGGER), "TRIGGER");
    reg_expect(partition_base(p) + OFFSET_RECORD, partition_register(p, OFFSET_RECORD), "RECORD");
  endtask

  task automatic check_reset_values(string what);
    for (int p = 0; p < 4; p++) begin
      check_partition_registers(p);
      reg_expect(partition_base(p) + OFFSET_PSTATUS, 32'd0, {what, " PSTATUS"});
    end
    reg_expect(ADDR_STATUS, 32'd0, {what, " STATUS"});
    reg_expect(ADDR_MBIST_FAIL, 32'd0, {what, " MBIST_FAIL"});
    reg_expect(ADDR_EVENT_DROP, 32'd0, {what, " EVENT_DROP"});
    reg_expect(ADDR_PERIOD_LO, 32'd0, {what, " PERIOD_LO"});
    reg_expect(ADDR_PERIOD_HI, 32'd0, {what, " PERIOD_HI"});
    reg_expect(ADDR_CAPTURE_SELECT, 32'd0, {what, " CAPTURE_SELECT"});
    reg_expect(ADDR_CAPTURE_POST, 32'd512, {what, " CAPTURE_POST"});
    reg_expect(ADDR_CAPTURE_STATUS, 32'd0, {what, " CAPTURE_STATUS"});
  endtask

  task automatic check_period_count();
    reg_expect(ADDR_PERIOD_LO, ramp_count[31:0], "PERIOD_LO");
    reg_expect(ADDR_PERIOD_HI, {16'd0, ramp_count[47:32]}, "PERIOD_HI");
  endtask

  task automatic check_template(int p, int s, int j);
    if (template_known[p][s][j])
      reg_expect(template_address(p, s, j), template_word[p][s][j],
                 $sformatf("template p%0d set %0d tap %0d", p, s, j));
  endtask

  // completed sum, checked against the model when the read completes
  task automatic check_sum(int p, int l, int c, int s);
    logic [31:0] value, expected;
    reg_read(sum_address(p, l, c, s), value);
    if (!done_valid[p]) return;
    expected = s ? done_q[p][l][c] : done_i[p][l][c];
    if (value !== expected)
      fail($sformatf("sum p%0d l%0d c%0d %s reads %08h, expected %08h", p, l, c, s ? "Q" : "I",
                     value, expected));
  endtask

  function automatic int dropped_total_expected();
    int remaining;
    remaining = 0;
    for (int p = 0; p < 4; p++) remaining += event_expected[p].size();
    return events_lost + remaining;
  endfunction

  // every generated event is delivered or counted
  task automatic check_drop_count(string what);
    logic [31:0] value;
    int          counted;
    reg_read(ADDR_EVENT_DROP, value);
    counted = int'(value[15:0]);
    for (int p = 0; p < 4; p++) begin
      reg_read(partition_base(p) + OFFSET_PSTATUS, value);
      counted += int'(value[15:0]);
    end
    note($sformatf("%s: %0d events generated, %0d delivered, %0d counted as dropped",
                   what, events_generated, events_delivered, counted));
    if (counted != dropped_total_expected())
      fail($sformatf("%s: %0d events counted as dropped, expected %0d", what, counted,
                     dropped_total_expected()));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_beat(int p, int period, int beat);
    while (!(gen_period[p] > period || (gen_period[p] == period && gen_beat[p] >= beat)))
      @(posedge core_clk);
  endtask

  // generator, ramp strobe and sink settings of a fresh run
  function automatic void stream_defaults();
    drop_mode = 1'b0;
    ready_mode = READY_HIGH;
    ready_permille = 1000;
    swing = 0.12;
    ramp_auto = 1'b0;
    ramp_lead = 1500;
    ramp_request = 1'b0;
    ramp_pending = 1'b0;
    ramp_force = 1'b0;
    ramp_level = 1'b0;
    gen_idle_tuser = 1'b0;
    gen_idle_tuser_high = 1'b0;
    gen_edge = 1'b0;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b0;
      gen_restart[p] = 1'b0;
      gen_block[p] = 1'b0;
      gen_delay[p] = 0;
      gen_beat[p] = 0;
      gen_length[p] = PERIOD_BEATS;
      gen_period[p] = 0;
      gen_first[p] = 1'b1;
      gen_gap[p] = 0;
      gen_quanta[p] = 1;
      for (int n = 0; n < 64; n++) begin
        schedule_length[p][n] = PERIOD_BEATS;
        schedule_tuser[p][n] = 1'b1;
      end
    end
  endfunction

  task automatic stream_start(int p, int delay);
    gen_period[p]  = -1;
    gen_beat[p]    = 0;
    gen_delay[p]   = delay;
    gen_block[p]   = 1'b0;
    gen_restart[p] = 1'b1;
    gen_enable[p]  = 1'b1;
  endtask

  task automatic stream_start_all(int skew);
    for (int p = 0; p < 4; p++) stream_start(p, skew * p);
  endtask

  task automatic stream_stop_all();
    for (int p = 0; p < 4; p++) gen_enable[p] = 1'b0;
  endtask

  // stop every partition right after the last beat of the period before this one
  task automatic stream_stop_at_end(int period);
    bit running;
    do begin
      @(posedge core_clk);
      running = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (gen_enable[p] && !gen_restart[p] && gen_period[p] == period && gen_beat[p] == 0)
          gen_enable[p] = 1'b0;
        if (gen_enable[p]) running = 1'b1;
      end
    end while (running);
  endtask

  task automatic block_tuser_all();
    for (int p = 0; p < 4; p++) gen_block[p] = 1'b1;
  endtask

  task automatic wait_release_accept();
    while (cycle < accept_cycle) @(posedge core_clk);
  endtask

  // wait for every expected flux word and event
  task automatic drain(int limit);
    int waited, pending;
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      pending = 0;
      for (int p = 0; p < 4; p++) pending += flux_expected[p].size() + event_expected[p].size();
    end while (pending != 0 && waited < limit);
  endtask

  task automatic check_drained(string what);
    for (int p = 0; p < 4; p++) begin
      if (flux_expected[p].size() != 0)
        fail($sformatf("%s: %0d flux words of partition %0d never came", what,
                       flux_expected[p].size(), p));
      if (event_expected[p].size() != 0 && !drop_mode)
        fail($sformatf("%s: %0d events of partition %0d never came, next %s", what,
                       event_expected[p].size(), p, event_text(event_expected[p][0])));
    end
  endtask

  task automatic configure_partition(int p, int ramp_quanta, int trigger_threshold, bit trigger_enable,
                                     int record_taps, bit record_set);
    reg_write(partition_base(p) + OFFSET_RAMP, 32'(ramp_quanta));
    reg_write(partition_base(p) + OFFSET_TRIGGER, {15'd0, trigger_enable, 16'(trigger_threshold)});
    reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, record_set, 8'(record_taps)});
    gen_quanta[p] = ramp_quanta;
  endtask

  function automatic logic [31:0] random_template();
    int a, d;
    a = random_range(5000, 30000);
    if (random_range(0, 7) == 0) a = -a;
    d = random_range(-5000, 5000);
    if (random_range(0, 15) == 0) d = random_range(-32768, 32767);
    return {16'(d), 16'(a)};
  endfunction

  task automatic load_templates(int p, int s, int first, int count);
    for (int j = first; j < first + count; j++) reg_write(template_address(p, s, j), random_template());
  endtask

  // flux of every channel: a fixed offset, and a pulse in a chosen share of them
  task automatic setup_channels(int pulse_permille, int pulse_at, real height_low, real height_high);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++) begin
          base_flux[p][l][c] = random_real();
          amplitude[p][l][c] = 14000.0 + 14000.0 * random_real();
          pulse_height[p][l][c] = height_low + (height_high - height_low) * random_real();
          pulse_period[p][l][c] = random_range(0, 999) < pulse_permille ? pulse_at : 1000;
        end
  endtask

  task automatic add_pulse(int p, int l, int c, int period, real height);
    pulse_period[p][l][c] = period;
    pulse_height[p][l][c] = height;
  endtask

  // flux phase that a steady flux gives, from the bench's own samples
  function automatic int predicted_phase(int p, int l, int c, real flux);
    int si, sq;
    si = 0;
    sq = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      logic [31:0] sample;
      int          phase, m;
      sample = resonator_sample(flux, gen_quanta[p], k, swing, amplitude[p][l][c]);
      phase = sample_phase(sample[15:0], sample[31:16]);
      m = reference_index(quanta[p], k);
      si += (phase * ramp_cos(m)) >>> 5;
      sq += (phase * ramp_sin(m)) >>> 5;
    end
    return flux_phase(si, sq);
  endfunction

  // slope at the first pulse period after a steady flux
  function automatic int predicted_slope(int p, int l, int c, real height);
    logic [15:0] steady, pulsed;
    steady = unwrap(16'd0, predicted_phase(p, l, c, base_flux[p][l][c]));
    pulsed = unwrap(steady, predicted_phase(p, l, c, base_flux[p][l][c] + height));
    return int'($signed(pulsed - steady));
  endfunction

  // pulse height whose slope is exactly the target, falling for a negative target
  task automatic tune_pulse(int p, int l, int c, int period, int target);
    real sign;
    sign = (target < 0) ? -0.0001 : 0.0001;
    for (int step = 500; step < 4500; step++) begin
      if (predicted_slope(p, l, c, real'(step) * sign) == target) begin
        add_pulse(p, l, c, period, real'(step) * sign);
        return;
      end
    end
    fail($sformatf("bench: no pulse height gives slope %0d on p%0d l%0d c%0d", target, p, l, c));
  endtask

  // both resets at the start, from whatever state the design powers up in
  task automatic power_on_reset();
    #2.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    model_core_reset();
    scratch = '0;
    wait_cycles(4);
    check_outputs = 1'b1;
    #200.0;
    align_pclk();
    core_rst_n = 1'b1;
    presetn = 1'b1;
    model_core_release();
    wait_cycles(2);
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    model_core_reset();
    block_tuser_all();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    model_core_release();
  endtask

  task automatic presetn_pulse(real length_ns);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scratch = '0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic configure_all(int quanta_list[4], int trigger_threshold, bit trigger_enable,
                               int record_taps, bit sets[4]);
    for (int p = 0; p < 4; p++)
      configure_partition(p, quanta_list[p], trigger_threshold, trigger_enable, record_taps, sets[p]);
  endtask

  task automatic load_all_templates(int count);
    for (int p = 0; p < 4; p++) begin
      load_templates(p, 0, 0, count);
      load_templates(p, 1, 0, count);
    end
  endtask

  task automatic report_periods(int p, int first, int last);
    for (int n = first; n <= last; n++) begin
      wait_beat(p, n, 0);
      note($sformatf("period %0d of partition %0d", n, p));
    end
  endtask

  task automatic finish_stream(string what, int limit);
    stream_stop_all();
    drain(limit);
    check_drained(what);
  endtask

  task automatic expect_all_delivered(string what);
    if (events_delivered != events_generated)
      fail($sformatf("%s: %0d of %0d events delivered", what, events_delivered, events_generated));
    reg_expect(ADDR_EVENT_DROP, 32'd0, {what, " EVENT_DROP"});
    for (int p = 0; p < 4; p++)
      reg_expect(partition_base(p) + OFFSET_PSTATUS, 32'd0, {what, " PSTATUS"});
  endtask

  task automatic wait_mbist_end(string what);
    longint start;
    start = cycle;
    while (mbist_active && cycle - start < 400000) @(posedge core_clk);
    if (mbist_active) fail($sformatf("%s: mbist_done never rose", what));
    else note($sformatf("%s: MBIST ran %0d cycles", what, cycle - start));
    if (!mbist_active && run_cycles > 0) begin
      if (reference_run_cycles == 0) begin
        reference_run_cycles = run_cycles;
        note($sformatf("%s: %0d cycles from the fall of mbist_done to its rise", what, run_cycles));
      end else if (run_cycles != reference_run_cycles) begin
        fail($sformatf("%s: run took %0d cycles from the fall of mbist_done to its rise, the first %0d",
                       what, run_cycles, reference_run_cycles));
      end
    end
  endtask

  task automatic check_capture_status(logic [2:0] flags, logic [2:0] mask, string what);
    logic [31:0] value;
    if ((flags & mask) != ({capture_done, capture_triggered, capture_armed} & mask))
      fail($sformatf("%s: the capture model shows flags %03b", what,
                     {capture_done, capture_triggered, capture_armed}));
    reg_read(ADDR_CAPTURE_STATUS, value);
    if ((value[2:0] & mask) != (flags & mask) || int'(value[25:16]) != capture_pointer ||
        value[15:3] != 0 || value[31:26] != 0)
      fail($sformatf("%s: CAPTURE_STATUS %08h, expected flags %03b under %03b and pointer %0d",
                     what, value, flags, mask, capture_pointer));
  endtask

  task automatic check_capture_words(string what);
    for (int w = 0; w < 512; w++) begin
      logic [31:0] value;
      if (!capture_written[2 * w]) continue;
      reg_read(ADDR_CAPTURE_BASE + 16'(4 * w), value);
      if (value[15:0] !== capture_data[2 * w] ||
          (capture_written[2 * w + 1] && value[31:16] !== capture_data[2 * w + 1]))
        fail($sformatf("%s: capture word %0d reads %08h, expected %04h%04h", what, w, value,
                       capture_data[2 * w + 1], capture_data[2 * w]));
    end
  endtask

  // 1: every lane of every partition, every record closes in one period
  task automatic test_workload();
    int   ramp_quanta[4] = '{1, 3, 5, 2};
    bit   sets[4] = '{0, 1, 0, 1};
    real  least;

    note("workload: every channel pulses in period 4, records of three taps close in period 6");
    configure_all(ramp_quanta, 400, 1'b1, 2, sets);
    load_all_templates(3);

    // partition 1 gives negative energies, partition 3 saturates the fraction
    reg_write(template_address(1, 1, 0), {16'(2000), 16'(-15000)});
    reg_write(template_address(1, 1, 1), {16'(-3000), 16'(-9000)});
    reg_write(template_address(1, 1, 2), {16'(1000), 16'(-4000)});
    reg_write(template_address(3, 1, 0), {16'(30000), 16'(12000)});
    reg_write(template_address(3, 1, 1), {16'(20000), 16'(-20000)});
    reg_write(template_address(3, 1, 2), {16'(-10000), 16'(6000)});
    setup_channels(1000, 4, 0.15, 0.40);
    ramp_auto = 1'b1;
    ramp_lead = 1500;
    figure_periods = 8;
    stream_start_all(5);
    report_periods(0, 0, 8);
    wait_beat(0, 8, 700);
    finish_stream("workload", 3000);
    if (events_generated != 1024)
      fail($sformatf("workload: the model closed %0d records, expected 1024", events_generated));
    if (saturated_events == 0 || negative_events == 0)
      fail("bench: the workload made no saturated fraction or no negative energy");
    expect_all_delivered("workload");
    check_period_count();

    least = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      real rate;
      rate = real'(flux_lane_good[p] * SAMPLES) /
             real'(period_cycle[p][figure_periods] - period_cycle[p][0]);
      note($sformatf("partition %0d: %0.3f samples per cycle", p, rate));
      if (rate < least) least = rate;
    end
    $display("FIGURE samples_per_cycle %0.3f", least);
    $display("FIGURE flux_latency_cycles %0d", max_latency);
  endtask

  // 2: core reset alone in mid-traffic, then a delayed first sample_tuser
  task automatic test_core_reset();
    int          ramp_quanta[4] = '{2, 1, 3, 1};
    int          later_quanta[4] = '{3, 5, 1, 7};
    bit          sets[4] = '{0, 1, 1, 0};
    bit          later_sets[4] = '{1, 0, 0, 1};
    logic [31:0] value;
    bit          error, aborted;

    note("core_reset: records open, a sum read waiting, then core_rst_n alone");
    configure_all(ramp_quanta, 500, 1'b1, 5, sets);
    load_all_templates(6);
    setup_channels(400, 4, 0.2, 0.4);
    ramp_auto = 1'b1;
    stream_start_all(3);
    report_periods(0, 0, 5);
    wait_beat(0, 5, 1200);

    // a sum read waits for the sample-0 beats, so the reset finds it pending
    fork
      begin
        apb_transfer(1'b0, sum_address(1, 0, 10, 0), '0, value, error, aborted);
        if (aborted || !error || value != 0)
          fail($sformatf("pending sum read at core reset: pslverr %0b data %08h", error, value));
      end
      begin
        wait_cycles(60);
        core_reset_assert();
      end
    join

    // core addresses answer at once while the core is in reset
    reg_expect_error(1'b0, ADDR_PERIOD_LO, 4, "in core reset");
    reg_expect_error(1'b1, partition_base(0) + OFFSET_RAMP, 4, "in core reset");
    reg_expect_error(1'b0, template_address(3, 1, 255), 4, "in core reset");
    reg_expect_error(1'b0, sum_address(2, 1, 127, 1), 4, "in core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    reg_write(ADDR_SCRATCH, 32'hFEED_0001);
    reg_expect(ADDR_SCRATCH, 32'hFEED_0001, "SCRATCH in core reset");

    // a ramp_start while still in reset is not counted
    ramp_force = 1'b1;
    ramp_request = 1'b1;
    wait_cycles(12);
    ramp_force = 1'b0;

    // access in the first cycle after the release: an error, or the reset value
    align_pclk();
    core_reset_release();
    apb_transfer(1'b0, ADDR_CAPTURE_POST, '0, value, error, aborted);
    if (aborted || (error && value != 0) || (!error && value != 32'd512))
      fail($sformatf("first read after core reset: pslverr %0b data %08h", error, value));
    apb_transfer(1'b1, partition_base(2) + OFFSET_TRIGGER, 32'h0001_0123, value, error, aborted);
    if (!aborted && !error) shadow_write(partition_base(2) + OFFSET_TRIGGER, 32'h0001_0123);
    note($sformatf("write after core reset answered with pslverr %0b", error));

    // the clear walk takes 256 cycles after the release
    reg_read(ADDR_STATUS, value);
    if (cycle - release_cycle < 200 && value[3] != 1'b1)
      fail($sformatf("STATUS %08h shows no clear walk right after the core reset", value));
    wait_cycles(400);
    check_reset_values("after core reset");
    reg_expect(ADDR_SCRATCH, 32'hFEED_0001, "SCRATCH after core reset");

    // counted ramp_start, then the first sample_tuser much later
    wait_cycles(100);
    ramp_request = 1'b1;
    wait_cycles(4);
    configure_all(later_quanta, 350, 1'b1, 1, later_sets);
    load_templates(2, 0, 0, 2);
    load_templates(3, 1, 0, 2);
    setup_channels(300, 4, 0.2, 0.4);
    wait_release_accept();
    stream_start_all(1500);
    report_periods(0, 0, 6);
    wait_beat(0, 6, 3990);
    finish_stream("core_reset", 3000);
    expect_all_delivered("after core reset");
    check_period_count();
  endtask

  // 3: presetn alone in every cycle of a pending transfer
  task automatic test_apb_reset();
    int ramp_quanta[4] = '{1, 2, 3, 4};
    bit sets[4] = '{0, 0, 0, 0};

    note("apb_reset: presetn swept over a pending core access, then an access at once");
    configure_all(ramp_quanta, 123, 1'b0, 3, sets);
    setup_channels(0, 0, 0.0, 0.0);
    ramp_auto = 1'b1;
    stream_start_all(2);
    wait_beat(0, 0, 200);
    reg_write(ADDR_CAPTURE_POST, 32'd300);
    reg_expect(ADDR_CAPTURE_POST, 32'd300, "CAPTURE_POST");
    note($sformatf("apb_reset: a core register read takes %0d wait states", last_waits));

    for (int step = 0; step < 48; step++) begin
      int          p;
      logic [31:0] pending_value, value, later;
      bit          error, aborted;
      p = step % 4;
      pending_value = {15'd0, 1'b0, 16'(random32())};
      later = {15'd0, 1'b0, 16'(random32())};
      reg_write(ADDR_SCRATCH, 32'hC0DE_0000 | step);
      align_pclk();
      fork
        begin
          if (step % 2 == 0) begin
            apb_transfer(1'b0, ADDR_CAPTURE_POST, '0, value, error, aborted);
            if (!aborted && (error || value != 32'd300))
              fail($sformatf("presetn step %0d: read before the reset gave %08h", step, value));
          end else begin
            apb_transfer(1'b1, partition_base(p) + OFFSET_TRIGGER, pending_value, value, error,
                         aborted);
          end
        end
        begin
          #(real'(step) * 5.0 + 1.3);
          presetn_pulse(100.0 + real'(step % 3) * 3.7);
        end
      join

      // the first access after presetn
      align_pclk();
      if (step % 2 == 0) begin
        reg_write(ADDR_SCRATCH, 32'h1234_0000 | step);
        reg_expect(ADDR_SCRATCH, 32'h1234_0000 | step, "SCRATCH written after presetn");
      end else begin
        reg_write(partition_base(p) + OFFSET_TRIGGER, later);
        reg_expect(partition_base(p) + OFFSET_TRIGGER, later, "TRIGGER written after presetn");
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after presetn");
      end
    end

    // the core domain kept its registers and its stream
    for (int p = 0; p < 4; p++) check_partition_registers(p);
    reg_expect(ADDR_CAPTURE_POST, 32'd300, "CAPTURE_POST after presetn");
    reg_expect(ADDR_ID, ID_VALUE, "ID");

    // presetn while a sum read waits for the sample-0 beats
    while (gen_beat[0] < 1000 || gen_beat[0] > 3000) @(posedge core_clk);
    note($sformatf("apb_reset: presetn over a sum read waiting at beat %0d", gen_beat[0]));
    begin
      int          period;
      logic [31:0] value;
      bit          error, aborted;
      period = gen_period[0];
      align_pclk();
      fork
        begin
          apb_transfer(1'b0, sum_address(2, 1, 77, 1), '0, value, error, aborted);
          if (!aborted) fail($sformatf("waiting sum read completed through presetn with %08h", value));
        end
        begin
          #2000.0;
          presetn_pulse(100.0);
        end
      join
      align_pclk();
      check_sum(2, 1, 77, 1);
      check_sum(1, 0, 76, 0);
      if (gen_period[0] != period + 1) fail("bench: the sum reads after presetn missed the next period");
      wait_beat(0, period + 2, 200);
    end
    finish_stream("apb_reset", 1000);
    check_period_count();

    // presetn swept over sum and template reads that the partitions serve at once
    note("apb_reset: presetn swept over partition sum and template reads with no stream");
    for (int p = 0; p < 4; p++) reg_write(template_address(p, p % 2, 10 + p), random_template());
    for (int step = 0; step < 64; step++) begin
      int          p, channel;
      bit          template_read;
      logic [15:0] address;
      logic [31:0] value, expected;
      bit          error, aborted;
      p = step % 4;
      template_read = (step / 4) % 2 == 1;
      channel = (5 * step) % CHANNELS;
      address = template_read ? template_address(p, p % 2, 10 + p) : sum_address(p, step % 2, channel, 0);
      expected = template_read ? template_word[p][p % 2][10 + p] : done_i[p][step % 2][channel];
      align_pclk();
      fork
        begin
          apb_transfer(1'b0, address, '0, value, error, aborted);
          if (!aborted && (error || value !== expected))
            fail($sformatf("presetn step %0d: read %04h before the reset gave pslverr %0b data %08h, expected %08h",
                           step, address, error, value, expected));
        end
        begin
          #(real'(step) * 2.5 + 0.7);
          presetn_pulse(100.0);
        end
      join
      align_pclk();
      if (template_read) check_template(p, p % 2, 10 + p);
      else check_sum(p, step % 2, channel, 0);
      reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after presetn");
    end
  endtask

  // random register traffic for the random-state runs
  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) begin
      int p;
      p = random_range(0, 3);
      case (random_range(0, 7))
        0: reg_write(ADDR_SCRATCH, random32());
        1: reg_expect(ADDR_SCRATCH, scratch, "SCRATCH");
        2: reg_write(ADDR_CAPTURE_SELECT, random32() & 32'h3FF);
        3: reg_write(ADDR_CAPTURE_POST, random32() & 32'h3FF);
        4: reg_write(template_address(p, !set_in_use[p], random_range(0, 255)), random_template());
        5: check_template(p, set_in_use[p], random_range(0, 2));
        6: check_partition_registers(p);
        default: reg_expect(ADDR_CAPTURE_SELECT, {22'd0, capture_select}, "CAPTURE_SELECT");
      endcase
    end
  endtask

  // both resets at their minimum length
  task automatic minimum_resets(bit core, bit apb);
    #(random_real() * 6.0);
    if (core) core_reset_assert();
    if (apb) begin
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      scratch = '0;
    end
    #100.0;
    if (core) core_reset_release();
    if (apb) presetn = 1'b1;
  endtask

  // 4: minimum-length resets after random traffic, and in each cycle of a transfer
  task automatic test_reset_length();
    int          ramp_quanta[4];
    bit          sets[4];
    logic [31:0] value;

    note("reset_length: random traffic, then 100 ns resets alone and together");
    for (int p = 0; p < 4; p++) begin
      ramp_quanta[p] = 2 * random_range(0, 3) + 1;
      sets[p] = random_range(0, 1);
    end
    configure_all(ramp_quanta, random_range(150, 500), 1'b1, random_range(0, 2), sets);
    load_all_templates(3);
    setup_channels(300, 2, 0.08, 0.4);
    ready_mode = READY_RANDOM;
    ready_permille = 900;
    ramp_auto = 1'b1;
    stream_start_all(random_range(0, 9));
    wait_beat(0, 0, 500);
    random_traffic(60);
    wait_beat(0, 1, 2000);
    random_traffic(30);

    // hold ramp_start off, since an edge next to a release has no defined count
    ramp_auto = 1'b0;
    ramp_pending = 1'b0;

    // core reset alone
    note("reset_length: core_rst_n alone");
    reg_write(ADDR_SCRATCH, 32'h0BAD_CAFE);
    minimum_resets(1'b1, 1'b0);
    repeat (10) @(negedge pclk);
    check_reset_values("after a minimum core reset");
    reg_expect(ADDR_SCRATCH, 32'h0BAD_CAFE, "SCRATCH after a core reset");

    // presetn alone
    note("reset_length: presetn alone");
    reg_write(ADDR_CAPTURE_POST, 32'd77);
    minimum_resets(1'b0, 1'b1);
    align_pclk();
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a minimum presetn");
    reg_expect(ADDR_CAPTURE_POST, 32'd77, "CAPTURE_POST after presetn");

    // both together
    note("reset_length: both resets together");
    reg_write(ADDR_SCRATCH, 32'h0000_0077);
    minimum_resets(1'b1, 1'b1);
    repeat (10) @(negedge pclk);
    check_reset_values("after both resets");
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");

    // a reset in each cycle of a transfer between the clocks
    for (int kind = 0; kind < 3; kind++) begin
      bit    core, apb;
      string which;
      core = kind != 1;
      apb = kind != 0;
      which = core && apb ? "both resets" : core ? "core_rst_n" : "presetn";
      note($sformatf("reset_length: sweep of %s over a transfer", which));
      for (int step = 0; step < (kind == 0 ? 40 : 16); step++) begin
        bit error, aborted, write;
        write = step % 2 == 1;
        reg_write(ADDR_CAPTURE_POST, 32'h155);
        reg_write(ADDR_SCRATCH, 32'h5A00 | step);
        align_pclk();
        fork
          begin
            apb_transfer(write, write ? ADDR_CAPTURE_SELECT : ADDR_CAPTURE_POST, 32'h2AB, value,
                         error, aborted);
            if (kind == 0 && aborted)
              fail($sformatf("core reset step %0d: the transfer never completed", step));
            if (!aborted && error && value != 0)
              fail($sformatf("reset step %0d: error answer with data %08h", step, value));
            if (!aborted && !error && !write && value != 32'h155)
              fail($sformatf("reset step %0d: read %08h, expected 00000155", step, value));
          end
          begin
            #(real'(step) * period_ns * (kind == 0 ? 1.0 : 2.0) + 0.9);
            if (core) core_reset_assert();
            if (apb) begin
              presetn = 1'b0;
              apb_psel = 1'b0;
              apb_penable = 1'b0;
              scratch = '0;
            end
            #100.0;
            if (core) core_reset_release();
            if (apb) presetn = 1'b1;
          end
        join
        repeat (6) @(negedge pclk);
        align_pclk();
        reg_expect(ADDR_CAPTURE_POST, core ? 32'd512 : 32'h155, "CAPTURE_POST after a swept reset");
        reg_expect(ADDR_SCRATCH, apb ? 32'd0 : 32'h5A00 | step, "SCRATCH after a swept reset");
        reg_expect(ADDR_ID, ID_VALUE, "ID after a swept reset");
      end
    end

    // the design comes back whole
    note("reset_length: stream after the resets");
    ready_mode = READY_HIGH;
    check_reset_values("after the sweeps");
    configure_all(ramp_quanta, 300, 1'b0, 1, sets);
    ramp_auto = 1'b1;
    wait_release_accept();
    stream_start_all(3);
    wait_beat(0, 1, 400);
    finish_stream("reset_length", 1000);
    check_period_count();
  endtask

  // 5: early, late and missing sample_tuser
  task automatic test_tuser();
    int ramp_quanta[4] = '{1, 3, 1, 3};
    bit sets[4] = '{0, 1, 0, 1};

    note("tuser: early, late and missing sample_tuser, with records open across them");
    configure_all(ramp_quanta, 300, 1'b1, 2, sets);
    load_all_templates(3);
    setup_channels(300, 4, 0.04, 0.12);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++)
          if (pulse_period[p][l][c] > 100 && random_range(0, 3) == 0)
            add_pulse(p, l, c, 6, 0.1 + 0.2 * random_real());
    schedule_length[0][2] = 2500;
    schedule_tuser[0][8]  = 1'b0;
    schedule_length[1][3] = PERIOD_BEATS + 900;
    schedule_tuser[1][7]  = 1'b0;
    gen_gap[1] = 10;
    schedule_tuser[2][2]  = 1'b0;
    schedule_length[2][4] = 1800;

    // cut inside the burst: early channels give flux words, and no walk follows
    schedule_length[1][5] = 4030;
    schedule_length[2][6] = 3990;
    schedule_tuser[2][8]  = 1'b0;
    schedule_length[3][3] = 3000;
    schedule_length[3][5] = PERIOD_BEATS + 600;
    schedule_tuser[3][6]  = 1'b0;
    gen_gap[3] = 5;
    gen_idle_tuser = 1'b1;
    ramp_auto = 1'b1;
    ramp_lead = 1200;
    stream_start_all(1);
    report_periods(0, 0, 9);
    wait_beat(0, 9, 3990);
    finish_stream("tuser", 3000);
    expect_all_delivered("tuser");
    check_period_count();
  endtask

  // 6: event_tready low until events are dropped, then MBIST from the pin
  task automatic test_backpressure();
    int          ramp_quanta[4] = '{5, 1, 3, 7};
    bit          sets[4] = '{0, 1, 0, 1};
    logic [31:0] value;

    note("backpressure: 1024 events close in period 4 while event_tready is held low");
    configure_all(ramp_quanta, 400, 1'b1, 0, sets);
    load_all_templates(1);
    setup_channels(1000, 4, 0.15, 0.40);
    drop_mode = 1'b1;
    ramp_auto = 1'b1;
    stream_start_all(2);
    report_periods(0, 0, 5);
    wait_beat(0, 5, 150);
    ready_mode = READY_RANDOM;
    ready_permille = 600;
    wait_beat(0, 5, 700);
    ready_mode = READY_LOW;
    wait_beat(0, 5, 2000);
    reg_read(ADDR_EVENT_DROP, value);
    note($sformatf("backpressure: EVENT_DROP %0d with event_tready low", value));
    if (value == 0) fail("backpressure: no event dropped at a full FIFO");
    ready_mode = READY_HIGH;
    wait_beat(0, 5, 3000);
    if (events_lost == 0) fail("bench: no delivered event passed over a dropped one");
    ready_mode = READY_LOW;

    // MBIST from the pin with the FIFO full and one event on the port
    wait_beat(3, 5, 3920);
    if (!event_tvalid) fail("backpressure: no event waiting on the port at the MBIST start");
    block_tuser_all();
    #1.7;
    mbist_run = 1'b1;
    model_mbist_start();
    wait_cycles(30);
    mbist_run = 1'b0;
    reg_read(ADDR_STATUS, value);
    if (value[0] != 1'b1) fail($sformatf("STATUS %08h while MBIST runs", value));
    wait_mbist_end("mbist_run pin");
    if (!mbist_done || mbist_fail) fail("mbist_done low or mbist_fail high after the run");
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after MBIST");
    reg_expect(ADDR_MBIST_FAIL, 32'd0, "MBIST_FAIL after MBIST");

    // only the event on the port survives the flush
    ready_mode = READY_HIGH;
    wait_cycles(400);
    if (flush_allow != 0) fail("backpressure: the event on the port was lost at the MBIST start");
    check_drop_count("backpressure");
    reg_write(ADDR_EVENT_DROP, 32'd0);
    reg_expect(ADDR_EVENT_DROP, 32'd0, "EVENT_DROP after a write");
    for (int p = 0; p < 4; p++) begin
      reg_write(partition_base(p) + OFFSET_PSTATUS, 32'd0);
      reg_expect(partition_base(p) + OFFSET_PSTATUS, 32'd0, "PSTATUS after a write");
    end
    retire_flushed_events();

    // next periods after MBIST: flux words from the clear state, no event
    wait_release_accept();
    stream_start_all(0);
    wait_beat(0, 1, 400);
    finish_stream("backpressure", 1000);
  endtask

  // 7: host accesses that meet the walk and the sum slots
  task automatic test_host_access();
    int ramp_quanta[4] = '{1, 3, 5, 7};
    bit sets[4] = '{0, 0, 1, 1};

    note("host_access: template writes during fits, and sum reads in the sample-0 beats");
    configure_all(ramp_quanta, 400, 1'b1, 3, sets);
    load_all_templates(4);
    setup_channels(500, 4, 0.15, 0.4);
    ramp_auto = 1'b1;
    stream_start_all(3);

    // completed sums of channels 125 to 127 right at the period boundary
    for (int n = 1; n <= 3; n++) begin
      wait_beat(0, n, 4078 + 6 * n);
      for (int c = 125; c < CHANNELS; c++)
        for (int s = 0; s < 2; s++) check_sum(n - 1, (c + s) % 2, c, s);
      check_sum(3, 1, 127, 1);
      wait_beat(0, n + 1, 1500);
      check_sum(n % 4, 1, random_range(0, 127), random_range(0, 1));
    end

    // walk of period 4 reads tap 0: write the other set and later taps
    wait_beat(0, 5, 300);
    note("host_access: template writes while the walk of period 4 runs");
    for (int p = 0; p < 4; p++) begin
      load_templates(p, !set_in_use[p], 0, 4);
      load_templates(p, set_in_use[p], 2, 2);
      check_template(p, set_in_use[p], 0);
      check_template(p, !set_in_use[p], 0);
    end

    // walk of period 5 reads tap 1
    wait_beat(0, 6, 300);
    note("host_access: template writes while the walk of period 5 runs");
    for (int p = 0; p < 4; p++) begin
      load_templates(p, set_in_use[p], 0, 1);
      load_templates(p, set_in_use[p], 3, 1);
      check_template(p, set_in_use[p], 1);
      check_template(p, set_in_use[p], 3);
      check_template(p, !set_in_use[p], 1);
    end
    if (gen_beat[0] > 3800 || gen_period[0] != 6) fail("bench: template writes ran into the burst");

    // a sum read that waits while the stream stops, then reads with no stream
    wait_beat(0, 8, 1000);
    fork
      check_sum(2, 0, 64, 1);
      begin
        wait_cycles(12);
        stream_stop_all();
      end
    join
    for (int n = 0; n < 4; n++) begin
      check_sum(n, n % 2, 127 - n, n / 2);
      if (last_waits > 30) fail($sformatf("sum read with no stream took %0d wait states", last_waits));
    end

    // sample_tuser on idle beats is ignored, so the bank that reads see stays
    note("host_access: sum reads with no stream while sample_tuser is high on idle beats");
    gen_idle_tuser_high = 1'b1;
    check_idle_sums(7);
    gen_idle_tuser_high = 1'b0;
    gen_idle_tuser = 1'b1;
    check_idle_sums(61);
    gen_idle_tuser = 1'b0;

    // after position 4,095 the next period has not started until its first beat
    note("host_access: sum reads with the stream stopped right after a period");
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++) add_pulse(p, l, c, 1, 0.02 + 0.03 * random_real());
    stream_start_all(3);
    stream_stop_at_end(2);
    check_idle_sums(11);
    gen_idle_tuser = 1'b1;
    check_idle_sums(90);
    gen_idle_tuser = 1'b0;
    finish_stream("host_access", 3000);
    expect_all_delivered("host_access");
  endtask

  // two completed sums of every lane, read with no stream
  task automatic check_idle_sums(int first);
    for (int p = 0; p < 4; p++)
      if (!done_valid[p]) fail($sformatf("bench: partition %0d has no completed period to read", p));
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2; s++) begin
          check_sum(p, l, (first + 37 * (2 * p + l) + 53 * s) % CHANNELS, (p + l + s) % 2);
          if (last_waits > 30) fail($sformatf("sum read with no stream took %0d wait states", last_waits));
        end
  endtask

  // 8: MBIST from a register write with events queued, then pin and register together
  task automatic test_mbist();
    int          ramp_quanta[4] = '{1, 1, 3, 3};
    bit          sets[4] = '{1, 0, 1, 0};
    logic [31:0] value;
    int          rises;

    note("mbist: MBIST_CTRL.START in mid-stream with events queued");
    configure_all(ramp_quanta, 350, 1'b1, 0, sets);
    load_all_templates(1);
    setup_channels(500, 4, 0.15, 0.40);
    drop_mode = 1'b1;
    ramp_auto = 1'b1;
    stream_start_all(2);
    report_periods(0, 0, 5);
    wait_beat(0, 5, 100);
    ready_mode = READY_LOW;
    wait_beat(3, 5, 3890);
    if (!event_tvalid) fail("mbist: no event waiting on the port at the MBIST start");
    block_tuser_all();
    reg_write(ADDR_MBIST_CTRL, 32'd1);
    model_mbist_start();
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01) fail($sformatf("STATUS %08h while MBIST runs", value));
    wait_mbist_end("MBIST_CTRL.START");
    if (!mbist_done || mbist_fail) fail("mbist_done low or mbist_fail high after the run");
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after MBIST");
    reg_expect(ADDR_MBIST_FAIL, 32'd0, "MBIST_FAIL after MBIST");

    ready_mode = READY_HIGH;
    wait_cycles(300);
    if (flush_allow != 0) fail("mbist: the event on the port was lost at the MBIST start");
    check_drop_count("mbist");
    retire_flushed_events();

    // the next period after MBIST
    wait_release_accept();
    stream_start_all(1);
    wait_beat(0, 2, 400);
    finish_stream("mbist", 1000);

    // the pin and the register together make one run of the usual length
    note("mbist: mbist_run and MBIST_CTRL.START together, the pin edge in 16 successive core cycles");
    for (int step = 0; step < 16; step++) begin
      rises = done_rises;
      model_mbist_start();
      align_pclk();
      fork
        reg_write(ADDR_MBIST_CTRL, 32'd1);
        begin
          #(1.3 + real'(step) * period_ns);
          mbist_run = 1'b1;
        end
      join
      wait_mbist_end($sformatf("pin and register, step %0d", step));
      mbist_run = 1'b0;
      wait_cycles(40);
      if (done_rises != rises + 1 || !mbist_done)
        fail($sformatf("mbist: %0d runs ended for one start at step %0d", done_rises - rises, step));
    end
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after one run");

    mbist_back_to_back();
    mbist_walk_cut();
    mbist_walk_start();
    mbist_reset_cut();
  endtask

  // Start a second run from the pin as soon as the first one lets it
  localparam int CLEAR_WALK_CYCLES = 256;
  localparam int CLEAR_HOLD_CYCLES = 16;

  // the lead that started the second run, and the cycles from a pin edge to the fall of mbist_done
  int second_run_lead;
  int pin_start_cycles;

  task automatic mbist_back_to_back();
    longint      first_fall, second_fall, rise, start;
    logic [31:0] value;
    bit          second, cleared;
    int          lead, reads;

    note("mbist: a second run from mbist_run right at the end of a run");
    second = 1'b0;
    lead = 8;
    while (!second && lead >= -4) begin
      model_mbist_start();
      reg_write(ADDR_MBIST_CTRL, 32'd1);
      while (done_fall_cycle < 0) @(posedge core_clk);
      first_fall = done_fall_cycle;

      // Raise the pin a little earlier than the rise of mbist_done, one cycle later each
      // run. An edge that the first run still swallows starts nothing, so the first edge
      // that starts a run is the earliest start that the pin allows.
      fork
        begin
          while (cycle < first_fall + reference_run_cycles - lead) @(posedge core_clk);
          #1.7;
          mbist_run = 1'b1;
        end
        wait_mbist_end($sformatf("first run, pin %0d cycles ahead", lead));
      join
      rise = first_fall + run_cycles;
      repeat (16) begin
        @(posedge core_clk);
        if (done_fall_cycle >= 0 && !second) begin
          second = 1'b1;
          model_mbist_start();
        end
      end
      mbist_run = 1'b0;
      if (!second) begin
        wait_cycles(4);
        lead--;
      end
    end
    if (!second) begin
      fail("mbist: no mbist_run edge near the end of a run started another");
      return;
    end
    second_fall = done_fall_cycle;
    second_run_lead = lead;
    note($sformatf("mbist: the pin %0d cycles ahead of mbist_done started a run, mbist_done high %0d cycles",
                   lead, second_fall - rise));

    // the owed clear walk shows through the second run
    fork
      for (int n = 0; n < 4; n++) begin
        reg_read(ADDR_STATUS, value);
        if (value !== 32'h9)
          fail($sformatf("mbist: STATUS %08h during a run that started before the clear walk, expected 00000009",
                         value));
        wait_cycles(reference_run_cycles / 5);
      end
      wait_mbist_end("second run");
    join
    rise = second_fall + run_cycles;

    // Poll until a read starts after the bound. The walk takes 256 cycles, so no
    // read that completes sooner may show it over.
    cleared = 1'b0;
    reads = 0;
    do begin
      start = cycle;
      reg_read(ADDR_STATUS, value);
      reads++;
      if (value[31:4] != 0 || value[2:0] != 3'b010)
        fail($sformatf("mbist: STATUS %08h after the second run", value));
      if (value[3]) begin
        if (cleared)
          fail($sformatf("mbist: STATUS bit 3 rose again %0d cycles after the second run",
                         cycle - rise));
        else if (start >= rise + CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES)
          fail($sformatf("mbist: STATUS bit 3 still set %0d cycles after the second run, bound %0d",
                         start - rise, CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES));
      end else if (!cleared) begin
        cleared = 1'b1;
        if (cycle <= rise + CLEAR_WALK_CYCLES)
          fail($sformatf("mbist: STATUS bit 3 clear %0d cycles after the second run, before a whole walk",
                         cycle - rise));
        note($sformatf("mbist: STATUS bit 3 clear %0d cycles after the second run, in read %0d",
                       cycle - rise, reads));
      end
    end while (start < rise + CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES);
  endtask

  // MBIST from the pin in the middle of a walk in which both lanes of every channel close
  localparam int WALK_CUT = 40;

  task automatic mbist_walk_cut();
    int          delivered, counted, made, remaining;
    longint      pin_cycle;
    logic [31:0] value;

    note($sformatf("mbist: mbist_run in the slot of channel %0d of a walk that closes every record", WALK_CUT));
    wait_release_accept();
    for (int p = 0; p < 4; p++) configure_partition(p, 2 * p + 1, -200, p == 0, 0, 1'b0);
    load_templates(0, 0, 0, 1);
    setup_channels(0, 0, 0.0, 0.0);
    reg_write(ADDR_EVENT_DROP, 32'd0);
    for (int p = 0; p < 4; p++) reg_write(partition_base(p) + OFFSET_PSTATUS, 32'd0);
    delivered = events_delivered;
    drop_mode = 1'b1;
    ready_mode = READY_LOW;
    for (int p = 0; p < 4; p++) last_word_period[p] = -1;
    stream_start_all(2);
    report_periods(0, 0, 5);
    while (last_word_period[0] != 4) @(posedge core_clk);
    if (event_expected[0].size() != 2 * CHANNELS)
      fail($sformatf("bench: the walk of period 4 closes %0d records, expected 256",
                     event_expected[0].size()));

    // One channel every 30 cycles from the word of channel 127. Start early in the slot,
    // so that a channel left with one lane closed would show in the count.
    pin_cycle = last_word_cycle[0] + 30 * WALK_CUT;
    while (cycle < pin_cycle) @(posedge core_clk);
    block_tuser_all();
    #1.7;
    mbist_run = 1'b1;
    model_mbist_start();
    wait_cycles(30);
    mbist_run = 1'b0;
    if (done_fall_cycle < 0) fail("mbist: mbist_done did not fall within 30 cycles of mbist_run");
    else pin_start_cycles = int'(done_fall_cycle - pin_cycle);
    wait_mbist_end("mbist_run in a walk");
    ready_mode = READY_HIGH;
    wait_cycles(300);
    if (flush_allow != 0) fail("mbist: the event on the port was lost at the MBIST start");

    // the records that the walk reached are delivered or counted, both lanes of a channel alike
    reg_read(ADDR_EVENT_DROP, value);
    counted = int'(value[15:0]);
    for (int p = 0; p < 4; p++) begin
      reg_read(partition_base(p) + OFFSET_PSTATUS, value);
      counted += int'(value[15:0]);
    end
    made = events_delivered - delivered + counted;
    note($sformatf("mbist: the cut walk made %0d events, %0d delivered and %0d counted as dropped",
                   made, events_delivered - delivered, counted));
    if (made % 2 != 0)
      fail($sformatf("mbist: the cut walk made %0d events, so a channel closed one lane only", made));
    if (made / 2 < WALK_CUT - 2 || made / 2 > WALK_CUT + 2)
      fail($sformatf("mbist: the cut walk reached %0d channels, expected %0d within 2",
                     made / 2, WALK_CUT));

    // the records past the cut were never made
    remaining = event_expected[0].size();
    events_lost += counted;
    events_generated -= remaining - counted;
    event_expected[0].delete();
    flush_pending = 1'b0;

    // the next period after MBIST
    wait_release_accept();
    stream_start_all(1);
    wait_beat(0, 2, 400);
    finish_stream("mbist after a cut walk", 1000);
  endtask

  // MBIST as a walk starts, then a second run at the earliest edge
  localparam int HOLD_OFF_PERIODS = 4;

  task automatic mbist_walk_start();
    longint aim, first_fall;
    int     first_period, generated, delivered, expected;
    bit     second;

    note("mbist: mbist_done falls as the walks start, and a second run follows at once");
    if (pin_start_cycles < 0 || second_run_lead == -100) begin
      fail("bench: no pin latency or second-run lead was measured");
      return;
    end
    wait_release_accept();
    for (int p = 0; p < 4; p++) configure_partition(p, p + 1, -32768, 1'b0, 0, 1'b0);
    setup_channels(0, 0, 0.0, 0.0);
    drop_mode = 1'b0;
    ready_mode = READY_HIGH;
    for (int p = 0; p < 4; p++) last_word_period[p] = -1;
    stream_start_all(1);

    // Aim the fall of mbist_done at the cycle before partition 3 shows the word of channel 127
    // of its next period. The streams run one cycle apart, so the four walks meet the start of
    // the run in four successive cycles.
    while (last_word_period[3] < 0) @(posedge core_clk);
    first_period = last_word_period[3];
    aim = last_word_cycle[3] + PERIOD_BEATS - 1;
    while (cycle < aim - pin_start_cycles) @(posedge core_clk);
    block_tuser_all();
    #1.7;
    mbist_run = 1'b1;
    while (last_word_period[3] != first_period + 1) @(posedge core_clk);
    wait_cycles(2);
    model_mbist_start();
    first_fall = done_fall_cycle;
    if (first_fall != aim)
      fail($sformatf("bench: mbist_done fell %0d cycles off its aim", first_fall - aim));
    for (int p = 0; p < 4; p++) begin
      longint lag;
      string  side;
      lag = last_word_cycle[p] - first_fall;
      if (lag < 0) side = "before";
      else side = "after";
      note($sformatf("mbist: partition %0d showed the word of channel 127 %0d cycles %s the fall of mbist_done",
                     p, lag < 0 ? -lag : lag, side));
    end
    wait_cycles(30);
    mbist_run = 1'b0;

    // the second run, from the lead that the back-to-back runs found
    fork
      begin
        while (cycle < first_fall + reference_run_cycles - second_run_lead) @(posedge core_clk);
        #1.7;
        mbist_run = 1'b1;
      end
      wait_mbist_end("run at the walk start");
    join
    second = 1'b0;
    repeat (16) begin
      @(posedge core_clk);
      if (done_fall_cycle >= 0 && !second) begin
        second = 1'b1;
        model_mbist_start();
      end
    end
    mbist_run = 1'b0;
    if (!second) begin
      fail("mbist: the pin started no second run after the run at the walk start");
      return;
    end
    wait_mbist_end("second run after the walk start");
    drop_mode = 1'b0;

    // The clear after the runs restarts every hold-off, and the cut walks count no sample.
    // Every slope fires, so the first events close in the fifth period after the runs.
    wait_release_accept();
    for (int p = 0; p < 4; p++) begin
      load_templates(p, 0, 0, 1);
      configure_partition(p, p + 1, -32768, 1'b1, 0, 1'b0);
    end
    generated = events_generated;
    delivered = events_delivered;
    for (int p = 0; p < 4; p++) last_word_period[p] = -1;
    stream_start_all(1);
    while (last_word_period[3] < 0) @(posedge core_clk);
    first_period = last_word_period[3];
    while (last_word_period[3] != first_period + HOLD_OFF_PERIODS) @(posedge core_clk);
    finish_stream("mbist after the walk start", 6000);
    expected = 4 * 2 * CHANNELS;
    note($sformatf("mbist: %0d events closed in the fifth period after the runs, %0d delivered",
                   events_generated - generated, events_delivered - delivered));
    if (events_generated - generated != expected)
      fail($sformatf("bench: %0d events closed after the runs, expected %0d",
                     events_generated - generated, expected));
    if (events_delivered - delivered != expected)
      fail($sformatf("mbist: %0d events delivered after the runs, expected %0d",
                     events_delivered - delivered, expected));
  endtask

  // a core reset in the third March element leaves the backgrounds in every memory
  task automatic mbist_reset_cut();
    int          ramp_quanta[4] = '{5, 3, 7, 1};
    bit          sets[4] = '{0, 0, 0, 0};
    longint      start;
    logic [31:0] value, other;

    note("mbist: a core reset a fifth of the way into a run");
    if (reference_run_cycles == 0) fail("bench: no MBIST run length was measured");
    wait_release_accept();
    configure_all(ramp_quanta, 0, 1'b0, 0, sets);
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 256; j += 8) reg_write(template_address(p, s, j), random_template());
    stream_start_all(1);
    wait_beat(0, 2, 200);
    finish_stream("mbist before the reset", 1000);

    // March C- takes ten operations a word on each port, so a fifth of the run is in r1,w0
    model_mbist_start();
    reg_write(ADDR_MBIST_CTRL, 32'd1);
    while (mbist_done) @(posedge core_clk);
    start = cycle;
    while (cycle < start + reference_run_cycles / 5) @(posedge core_clk);
    core_reset_assert();
    #150.0;
    core_reset_release();
    wait_release_accept();
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a reset in MBIST");
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 256; j++) template_known[p][s][j] = 1'b0;

    // every template word holds one solid background, zeros and ones split at one address
    for (int p = 0; p < 4; p++) begin
      int changes, ones;
      bit last;
      changes = 0;
      ones = 0;
      for (int j = 0; j < 256; j += 8) begin
        reg_read(template_address(p, 0, j), value);
        reg_read(template_address(p, 1, j), other);
        if (value !== other || (value !== 32'h0 && value !== 32'hFFFF_FFFF))
          fail($sformatf("template p%0d tap %0d reads %08h and %08h after a reset in MBIST, no background",
                         p, j, value, other));
        if (j > 0 && value[0] != last) changes++;
        last = value[0];
        ones += value[0];
      end
      if (changes > 1 || ones == 0)
        fail($sformatf("templates of partition %0d after a reset in MBIST: %0d words of ones, %0d changes",
                       p, ones, changes));
    end

    // so does every sum memory, in the bank that a read sees
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 2; s++) begin
          int changes;
          bit last;
          changes = 0;
          for (int c = 0; c < CHANNELS; c += 8) begin
            reg_read(sum_address(p, l, c, s), value);
            if (value !== 32'h0 && value !== 32'hFFFF_FFFF)
              fail($sformatf("sum p%0d l%0d c%0d %s reads %08h after a reset in MBIST, no background",
                             p, l, c, s ? "Q" : "I", value));
            if (c > 0 && value[0] != last) changes++;
            last = value[0];
          end
          if (changes > 1)
            fail($sformatf("sums p%0d l%0d %s after a reset in MBIST change background %0d times",
                           p, l, s ? "Q" : "I", changes));
        end

    // the stream comes back after the reset
    stream_start_all(1);
    wait_beat(0, 1, 400);
    finish_stream("mbist after a reset in MBIST", 1000);
  endtask

  // 9: capture around a trigger, in every partition
  task automatic test_capture();
    int ramp_quanta[4] = '{3, 1, 5, 1};
    bit sets[4] = '{0, 0, 0, 0};
    int selections[3][3] = '{'{0, 0, 5}, '{1, 1, 100}, '{3, 0, 127}};

    note("capture: manual triggers in three partitions, then an event trigger");
    configure_all(ramp_quanta, 400, 1'b1, 0, sets);
    load_all_templates(1);
    setup_channels(20, 4, 0.2, 0.4);
    add_pulse(2, 1, 77, 4, 0.3);
    add_pulse(2, 0, 77, 1000, 0.0);
    ramp_auto = 1'b1;
    stream_start_all(1);

    for (int n = 0; n < 3; n++) begin
      logic [9:0] selection;
      selection = 10'({2'(selections[n][0]), 1'(selections[n][1]), 7'(selections[n][2])});
      wait_beat(0, n, 1000);
      reg_write(ADDR_CAPTURE_SELECT, {22'd0, selection});
      reg_write(ADDR_CAPTURE_POST, 32'd1);
      reg_write(ADDR_CAPTURE_CTRL, 32'd1);
      reg_expect(ADDR_CAPTURE_SELECT, {22'd0, selection}, "CAPTURE_SELECT");
      check_capture_status(3'b001, 3'b111, "armed");
      reg_write(ADDR_CAPTURE_CTRL, 32'd2);
      check_capture_status(3'b010, 3'b110, "triggered");
      wait_beat(0, n + 1, 600);
      check_capture_status(3'b100, 3'b100, "done");
      check_capture_words($sformatf("capture %0d", n));
    end

    // armed in period 3, triggered by the event that closes in period 4
    wait_beat(0, 3, 1000);
    reg_write(ADDR_CAPTURE_SELECT, {22'd0, 2'd2, 1'b1, 7'd77});
    reg_write(ADDR_CAPTURE_POST, 32'd2);
    reg_write(ADDR_CAPTURE_CTRL, 32'd1);
    reg_expect(ADDR_CAPTURE_POST, 32'd2, "CAPTURE_POST");
    check_capture_status(3'b001, 3'b111, "armed for an event");
    wait_beat(0, 5, 3000);
    check_capture_status(3'b010, 3'b110, "triggered by an event");

    // reads that meet the capture write of channel 77
    wait_beat(2, 5, 4040);
    while (gen_period[2] == 5 || gen_beat[2] < 120) begin
      check_capture_words("read during a capture write");
    end
    wait_beat(0, 7, 300);
    check_capture_status(3'b100, 3'b100, "done after an event");
    check_capture_words("capture after an event");

    // ARM and TRIGGER in one write
    note("capture: ARM and TRIGGER together, then CAPTURE_POST 0");
    reg_write(ADDR_CAPTURE_SELECT, {22'd0, 2'd1, 1'b0, 7'd9});
    reg_write(ADDR_CAPTURE_POST, 32'd2);
    reg_write(ADDR_CAPTURE_CTRL, 32'd3);
    check_capture_status(3'b010, 3'b110, "armed and triggered in one write");
    wait_beat(0, 9, 600);
    check_capture_status(3'b100, 3'b100, "done two samples after ARM and TRIGGER");
    check_capture_words("capture after ARM and TRIGGER");

    // no sample after the trigger: done at once, and a later TRIGGER is ignored
    reg_write(ADDR_CAPTURE_POST, 32'd0);
    reg_write(ADDR_CAPTURE_CTRL, 32'd1);
    check_capture_status(3'b001, 3'b111, "armed with CAPTURE_POST 0");
    wait_beat(0, 10, 600);
    reg_write(ADDR_CAPTURE_CTRL, 32'd2);
    check_capture_status(3'b110, 3'b110, "triggered with CAPTURE_POST 0");
    wait_beat(0, 11, 600);
    reg_write(ADDR_CAPTURE_CTRL, 32'd2);
    check_capture_status(3'b110, 3'b110, "TRIGGER after done");
    check_capture_words("capture with CAPTURE_POST 0");
    reg_write(ADDR_CAPTURE_CTRL, 32'd3);
    check_capture_status(3'b110, 3'b110, "ARM and TRIGGER with CAPTURE_POST 0");
    finish_stream("capture", 3000);
    expect_all_delivered("capture");
  endtask

  // 10: mapped and unmapped addresses of every partition
  task automatic test_review();
    int          ramp_quanta[4] = '{1, 2, 3, 5};
    bit          sets[4] = '{0, 1, 0, 1};
    int          tap_list[6] = '{0, 1, 127, 128, 254, 255};
    logic [15:0] unmapped[16] = '{16'h0008, 16'h000C, 16'h001C, 16'h002C, 16'h0040, 16'h0FFC,
                                  16'h1800, 16'h7FFC, 16'h8010, 16'h87FC, 16'h9800, 16'h9FFC,
                                  16'hA010, 16'hC7FC, 16'hF800, 16'hFFFC};
    logic [31:0] value;

    note("review: templates at their mapped addresses in every partition");
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        foreach (tap_list[n])
          reg_write(template_address(p, s, tap_list[n]),
                    {8'(p), 8'(s), 8'(tap_list[n]), 8'(random32())});
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 2; s++)
        foreach (tap_list[n]) check_template(p, s, tap_list[n]);
    reg_expect(16'hF7FC, template_word[3][1][255], "template set 1 tap 255 of partition 3");

    note("review: unmapped addresses answer with an error");
    foreach (unmapped[n]) begin
      reg_expect_error(1'b0, unmapped[n], APB_TIMEOUT, "unmapped read");
      reg_expect_error(1'b1, unmapped[n], APB_TIMEOUT, "unmapped write");
    end

    note("review: writes to read-only registers are ignored");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF);
    reg_write(ADDR_PERIOD_LO, 32'h1234);
    reg_write(ADDR_CAPTURE_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
    reg_expect(ADDR_MBIST_FAIL, 32'd0, "MBIST_FAIL after a write");
    check_period_count();
    reg_expect(ADDR_CAPTURE_STATUS, 32'd0, "CAPTURE_STATUS after a write");

    // sums at the top of each window
    note("review: sums at their mapped addresses in every partition");
    configure_all(ramp_quanta, 300, 1'b0, 0, sets);
    setup_channels(0, 0, 0.0, 0.0);
    ramp_auto = 1'b1;
    stream_start_all(1);
    wait_beat(0, 1, 2000);
    for (int p = 0; p < 4; p++) reg_write(sum_address(p, 1, 127, 1), 32'hDEAD_BEEF);
    wait_beat(0, 2, 300);
    for (int p = 0; p < 4; p++) begin
      check_sum(p, 1, 127, 1);
      check_sum(p, 0, 0, 0);
      check_sum(p, 1, 0, 0);
      check_sum(p, 0, 127, 1);
    end
    reg_expect_error(1'b0, partition_base(3) + 16'h0010, APB_TIMEOUT, "unmapped partition register");
    finish_stream("review sums", 1000);
    check_period_count();
    review_events();
  endtask

  // events of every partition around a ramp_start edge, hold-off and threshold boundary
  task automatic review_events();
    int ramp_quanta[4] = '{1, 3, 5, 1};
    bit sets[4] = '{0, 1, 0, 1};
    int boundary;

    // a core reset between a ramp_start and the next sample_tuser
    ramp_request = 1'b1;
    wait_cycles(40);
    core_reset_assert();
    #150.0;
    core_reset_release();
    wait_release_accept();

    note("review: events of every partition on both sides of a ramp_start edge");
    configure_all(ramp_quanta, 400, 1'b1, 0, sets);
    load_all_templates(1);
    setup_channels(0, 0, 0.0, 0.0);
    for (int p = 0; p < 3; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 40; c < 48; c++) add_pulse(p, l, c, 4, 0.15 + 0.25 * random_real());

    // a slope at the threshold fires, one below it does not
    boundary = predicted_slope(1, 0, 50, 0.16);
    add_pulse(1, 0, 50, 4, 0.16);
    tune_pulse(1, 0, 51, 4, boundary - 1);
    tune_pulse(1, 1, 52, 4, boundary);
    configure_partition(1, ramp_quanta[1], boundary, 1'b1, 0, sets[1]);
    note($sformatf("review: partition 1 threshold %0d", boundary));

    // a negative threshold fires every channel once four samples are seen
    configure_partition(3, ramp_quanta[3], -200, 1'b1, 0, sets[3]);

    // ramp_start in the middle of the merge of channels 40 to 47
    ramp_auto = 1'b1;
    ramp_lead = PERIOD_BEATS - 1370;
    stream_start_all(1);
    report_periods(0, 0, 5);
    wait_beat(0, 5, 200);
    if (fire_index[1][0][50] != 4 || fire_index[1][1][52] != 4 || fire_index[1][0][51] == 4)
      fail("bench: the threshold boundary channels did not behave as planned");
    for (int l = 0; l < 2; l++)
      for (int c = 0; c < CHANNELS; c++)
        if (fire_index[3][l][c] != 4) fail($sformatf("bench: p3 l%0d c%0d did not fire in period 4", l, c));
    report_periods(0, 6, 10);
    wait_beat(0, 10, 3990);
    for (int l = 0; l < 2; l++)
      for (int c = 0; c < CHANNELS; c++)
        if (fire_index[3][l][c] != 9)
          fail($sformatf("bench: p3 l%0d c%0d did not fire again in period 9", l, c));
    finish_stream("review events", 3000);
    expect_all_delivered("review events");
    check_period_count();
  endtask

  // 11: phases all round the circle, and samples on the axes and at full scale
  task automatic test_quadrants();
    int ramp_quanta[4] = '{1, 7, 3, 4};
    bit sets[4] = '{1, 0, 0, 1};

    note("quadrants: sample phases over the whole circle, every eighth channel on the axes");
    configure_all(ramp_quanta, 600, 1'b1, 1, sets);
    load_all_templates(2);
    setup_channels(300, 4, 0.2, 0.5);
    swing = 0.47;
    gen_edge = 1'b1;
    ramp_auto = 1'b1;
    stream_start_all(2);
    report_periods(0, 0, 2);

    // sums of the left half plane, read back in the sample-0 beats
    wait_beat(0, 2, 1500);
    for (int p = 0; p < 4; p++) begin
      check_sum(p, 1, 5 + 8 * p, p % 2);
      check_sum(p, 0, 21 + 8 * p, 1 - p % 2);
    end
    report_periods(0, 3, 6);
    wait_beat(0, 6, 3990);
    finish_stream("quadrants", 3000);
    note($sformatf("quadrants: %0d and %0d samples with I < 0 in lanes 0 and 1, %0d events",
                   left_samples[0], left_samples[1], events_generated));
    if (left_samples[0] == 0 || left_samples[1] == 0)
      fail("bench: a lane saw no sample in the left half plane");
    if (events_generated == 0) fail("bench: the quadrants run closed no record");
    expect_all_delivered("quadrants");
    check_period_count();
  endtask

  // 12: test clocking with scan_en low, so the APB domain runs on core_clk and the resets act directly
  task automatic test_test_mode();
    int          ramp_quanta[4] = '{2, 5, 1, 3};
    bit          sets[4] = '{0, 1, 1, 0};
    logic [31:0] value;

    note("test_mode: registers on core_clk, a stream with records, and resets without synchronizers");
    reg_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    reg_write(ADDR_SCRATCH, 32'h7E57_0001);
    reg_expect(ADDR_SCRATCH, 32'h7E57_0001, "SCRATCH in test mode");
    check_reset_values("in test mode");
    configure_all(ramp_quanta, 450, 1'b1, 0, sets);
    load_all_templates(1);
    setup_channels(400, 4, 0.2, 0.4);
    ramp_auto = 1'b1;
    stream_start_all(2);
    report_periods(0, 0, 5);
    wait_beat(0, 5, 3990);
    finish_stream("test_mode", 3000);
    if (events_generated == 0) fail("bench: the test_mode run closed no record");
    expect_all_delivered("test_mode");
    check_period_count();

    // core_rst_n alone acts at once and is released at once
    ramp_auto = 1'b0;
    align_pclk();
    core_reset_assert();
    wait_cycles(2);
    reg_expect_error(1'b0, partition_base(1) + OFFSET_TRIGGER, 4, "in core reset in test mode");
    #100.0;
    align_pclk();
    core_reset_release();
    wait_cycles(8);
    reg_read(ADDR_STATUS, value);
    if (value[3] != 1'b1) fail($sformatf("STATUS %08h shows no clear walk right after a core reset in test mode", value));
    wait_cycles(300);
    check_reset_values("after a core reset in test mode");
    reg_expect(ADDR_SCRATCH, 32'h7E57_0001, "SCRATCH after a core reset in test mode");

    // presetn alone
    reg_write(ADDR_CAPTURE_POST, 32'd99);
    align_pclk();
    presetn_pulse(100.0);
    align_pclk();
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after presetn in test mode");
    reg_expect(ADDR_CAPTURE_POST, 32'd99, "CAPTURE_POST after presetn in test mode");

    // the stream after the resets
    configure_all(ramp_quanta, 300, 1'b0, 0, sets);
    ramp_auto = 1'b1;
    wait_release_accept();
    stream_start_all(1);
    wait_beat(0, 1, 400);
    finish_stream("test_mode after the resets", 1000);
    check_period_count();
  endtask

  // 13: TRIGGER.POLARITY, its register bit, the decision at both values, and changes while
  // records are open, in the middle of a walk and during the clear walks
  localparam int POLARITY_MARGIN = 60;
  localparam int SLOT_CYCLES     = 30;

  // lanes of a range of channels, the pulse they take and whether they open a record at it
  typedef struct {
    int    partition;
    int    first;
    int    last;
    int    period;
    int    sign;
    bit    fires;
    string what;
  } lane_group_t;

  lane_group_t lane_groups[$];
  logic [15:0] register_list[$];
  bit          status_done;

  // a sign of 0 adds no pulse, for steady flux and for lanes tuned on their own
  function automatic void plan_lanes(int p, int first, int last, int period, int sign, bit fires,
                                     string what);
    lane_group_t group;
    group.partition = p;
    group.first = first;
    group.last = last;
    group.period = period;
    group.sign = sign;
    group.fires = fires;
    group.what = what;
    lane_groups.push_back(group);
  endfunction

  task automatic add_planned_pulses();
    foreach (lane_groups[n])
      if (lane_groups[n].sign != 0)
        for (int c = lane_groups[n].first; c <= lane_groups[n].last; c++)
          for (int l = 0; l < 2; l++)
            add_pulse(lane_groups[n].partition, l, c, lane_groups[n].period,
                      real'(lane_groups[n].sign) * (0.15 + 0.25 * random_real()));
  endtask

  // every lane of a group opens a record in the walk of its period, or none does
  function automatic void check_planned_lanes(int period);
    foreach (lane_groups[n]) begin
      lane_group_t group;
      int          fired, lanes;
      group = lane_groups[n];
      if (group.period != period) continue;
      fired = 0;
      lanes = 2 * (group.last - group.first + 1);
      for (int c = group.first; c <= group.last; c++)
        for (int l = 0; l < 2; l++) fired += int'(fire_index[group.partition][l][c] == period);
      note($sformatf("polarity: p%0d %s, channels %0d to %0d: %0d of %0d lanes fired in period %0d",
                     group.partition, group.what, group.first, group.last, fired, lanes, period));
      if (fired != (group.fires ? lanes : 0))
        fail($sformatf("bench: p%0d %s fired %0d of %0d lanes in period %0d, expected %0d",
                       group.partition, group.what, fired, lanes, period, group.fires ? lanes : 0));
    end
  endfunction

  task automatic write_trigger(int p, int trigger_threshold, bit trigger_polarity);
    reg_write(partition_base(p) + OFFSET_TRIGGER, {14'd0, trigger_polarity, 1'b1, 16'(trigger_threshold)});
  endtask

  // value of a register that keeps one, from the shadows
  function automatic logic [31:0] register_shadow(logic [15:0] address);
    int p;
    if (address >= 16'h8000) begin
      p = int'(address - 16'h8000) / 16'h2000;
      return partition_register(p, address - partition_base(p));
    end
    case (address)
      ADDR_ID:             return ID_VALUE;
      ADDR_SCRATCH:        return scratch;
      ADDR_STATUS:         return {30'd0, status_done, 1'b0};
      ADDR_PERIOD_LO:      return ramp_count[31:0];
      ADDR_PERIOD_HI:      return {16'd0, ramp_count[47:32]};
      ADDR_CAPTURE_SELECT: return {22'd0, capture_select};
      ADDR_CAPTURE_POST:   return {22'd0, capture_post};
      default:             return '0;
    endcase
  endfunction

  // every register with a value, the dropped counts and STATUS with no run or walk
  task automatic check_registers(string what);
    foreach (register_list[n])
      reg_expect(register_list[n], register_shadow(register_list[n]), what);
  endtask

  task automatic polarity_registers();
    logic [31:0] written[$] = '{32'h0002_0000, 32'hFFFF_FFFF, 32'hFFFD_FFFF, 32'hFFFE_8001, 32'h0001_0190};
    logic [31:0] read[$]    = '{32'h0002_0000, 32'h0003_FFFF, 32'h0001_FFFF, 32'h0002_8001, 32'h0001_0190};

    note("polarity: TRIGGER bit 17 from reset, written alone and with every other bit");
    register_list = '{ADDR_ID, ADDR_SCRATCH, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_EVENT_DROP, ADDR_PERIOD_LO,
                      ADDR_PERIOD_HI, ADDR_CAPTURE_SELECT, ADDR_CAPTURE_POST, ADDR_CAPTURE_STATUS};
    for (int p = 0; p < 4; p++)
      for (int offset = 0; offset < 16; offset += 4)
        register_list.push_back(partition_base(p) + 16'(offset));
    status_done = 1'b0;
    wait_release_accept();
    check_registers("polarity: at the start");
    reg_write(ADDR_SCRATCH, 32'h1701_5EED);
    reg_write(ADDR_CAPTURE_SELECT, 32'h2A5);
    reg_write(ADDR_CAPTURE_POST, 32'h133);
    for (int p = 0; p < 4; p++) configure_partition(p, 3 + 2 * p, 100 * p - 150, p % 2, 4 + p, p / 2);

    // each write changes its own partition's TRIGGER and nothing else
    for (int p = 0; p < 4; p++)
      foreach (written[n]) begin
        reg_write(partition_base(p) + OFFSET_TRIGGER, written[n]);
        if (partition_register(p, OFFSET_TRIGGER) !== read[n])
          fail($sformatf("bench: the TRIGGER shadow of p%0d holds %08h after a write of %08h",
                         p, partition_register(p, OFFSET_TRIGGER), written[n]));
        reg_expect(partition_base(p) + OFFSET_TRIGGER, read[n], "TRIGGER after a write");
        check_registers($sformatf("polarity: after TRIGGER of p%0d written with %08h", p, written[n]));
      end

    // presetn keeps POLARITY, and a core reset clears it
    for (int p = 0; p < 4; p++) write_trigger(p, 200 + p, 1'b1);
    align_pclk();
    presetn_pulse(100.0);
    align_pclk();
    check_registers("polarity: after presetn");
    note("polarity: POLARITY 1 in every partition kept through presetn, then a core reset");
    align_pclk();
    core_reset_assert();
    #150.0;
    core_reset_release();
    wait_release_accept();
    check_reset_values("polarity: after a core reset");
  endtask

  // falling and rising pulses, and slopes at and below the threshold, with each threshold at
  // both polarities; then every POLARITY flips between two walks while records are open
  task automatic polarity_decisions();
    int     ramp_quanta[4] = '{1, 3, 5, 2};
    int     thresholds[4] = '{-400, 400, 400, -400};
    bit     polarities[4] = '{1, 0, 1, 0};
    longint quiet;
    int     open;
    int     boundary[$];

    note("polarity: falling and rising pulses and the exact threshold at both polarities");
    for (int p = 0; p < 4; p++) begin
      reg_write(partition_base(p) + OFFSET_RAMP, 32'(ramp_quanta[p]));
      write_trigger(p, thresholds[p], polarities[p]);
      reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd2});
      gen_quanta[p] = ramp_quanta[p];
      note($sformatf("polarity: p%0d POLARITY %0d THRESHOLD %0d", p, polarities[p], thresholds[p]));
    end
    load_all_templates(3);

    // A slope fires at POLARITY 0 where it is at least THRESHOLD and at 1 where it is below.
    // After the walk of period 4 every POLARITY flips, and the walk of period 5 decides on
    // the pulses of period 5 at the new value.
    lane_groups.delete();
    for (int p = 0; p < 4; p++) begin
      plan_lanes(p, 0, 15, 4, -1, polarities[p], "falling pulses");
      plan_lanes(p, 16, 31, 4, 1, !polarities[p], "rising pulses");
      plan_lanes(p, 32, 32, 4, 0, !polarities[p], "slope at THRESHOLD");
      plan_lanes(p, 33, 33, 4, 0, polarities[p], "slope at THRESHOLD - 1");
      plan_lanes(p, 34, 127, 4, 0, (thresholds[p] < 0) != polarities[p], "steady flux");
    end
    for (int p = 0; p < 2; p++) begin
      plan_lanes(p, 64, 79, 5, -1, !polarities[p], "falling pulses after the change");
      plan_lanes(p, 80, 95, 5, 1, polarities[p], "rising pulses after the change");
      plan_lanes(p, 96, 127, 5, 0, (thresholds[p] < 0) == polarities[p], "steady flux after the change");
    end
    for (int p = 2; p < 4; p++) begin
      plan_lanes(p, 64, 79, 5, -1, 1'b0, "falling pulses in open records");
      plan_lanes(p, 80, 95, 5, 1, 1'b0, "rising pulses in open records");
    end
    setup_channels(0, 0, 0.0, 0.0);
    add_planned_pulses();

    // Tune channel 32 to THRESHOLD and 33 to THRESHOLD - 1 in a loop over a queue. The
    // simulator unrolls a loop of fixed length, which would build the search for every lane.
    for (int n = 0; n < 16; n++) boundary.push_back(n);
    foreach (boundary[n])
      tune_pulse(boundary[n] / 4, (boundary[n] / 2) % 2, 32 + boundary[n] % 2, 4,
                 thresholds[boundary[n] / 4] - boundary[n] % 2);
    ramp_auto = 1'b1;
    stream_start_all(1);
    report_periods(0, 0, 4);
    wait_beat(0, 5, 200);
    check_planned_lanes(4);

    // flip every POLARITY once the walk of period 4 has ended and before the next one starts
    quiet = 0;
    for (int p = 0; p < 4; p++) begin
      if (last_word_period[p] != 4) fail($sformatf("bench: p%0d has not sent period 4", p));
      if (last_word_cycle[p] + WALK_CYCLES + POLARITY_MARGIN > quiet)
        quiet = last_word_cycle[p] + WALK_CYCLES + POLARITY_MARGIN;
    end
    while (cycle < quiet) @(posedge core_clk);
    open = 0;
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 2; l++)
        for (int c = 0; c < CHANNELS; c++) open += int'(trigger_state[p][l][c][15]);
    note($sformatf("polarity: every POLARITY flips between the walks of periods 4 and 5, %0d records open",
                   open));
    if (open == 0) fail("bench: no record open as POLARITY changes");
    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], !polarities[p]);
    for (int p = 0; p < 4; p++)
      if (gen_period[p] != 5) fail($sformatf("bench: the TRIGGER writes reached the walk of period 5 of p%0d", p));

    // the walk of period 5 decides at the new values, and the records open at the change
    // close in period 6
    wait_beat(0, 6, 200);
    check_planned_lanes(5);
    wait_beat(0, 8, 10);
    finish_stream("polarity decisions", 6000);
    expect_all_delivered("polarity decisions");
  endtask

  // TRIGGER written in the clear walk after a core reset, then flipped in the middle of a walk
  task automatic polarity_walks();
    int          ramp_quanta[4] = '{2, 1, 3, 1};
    int          thresholds[4] = '{-400, 400, -400, 400};
    bit          polarities[4] = '{1, 0, 1, 0};
    logic [31:0] value;
    longint      written;

    note("polarity: TRIGGER written in the clear walk after a core reset");
    align_pclk();
    core_reset_assert();
    #150.0;
    align_pclk();
    core_reset_release();
    wait_cycles(20);
    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], polarities[p]);
    written = cycle - release_cycle;
    reg_read(ADDR_STATUS, value);
    note($sformatf("polarity: TRIGGER of every partition written by %0d cycles after the release, then STATUS %08h",
                   written, value));
    if (value[3] !== 1'b1) fail($sformatf("polarity: STATUS %08h shows no clear walk after the TRIGGER writes", value));
    wait_release_accept();
    for (int p = 0; p < 4; p++) begin
      reg_write(partition_base(p) + OFFSET_RAMP, 32'(ramp_quanta[p]));
      reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd2});
      gen_quanta[p] = ramp_quanta[p];
    end
    check_registers("polarity: after the clear walk");

    // Channels 48 to 59 fire in period 4 and stay open through the walk of period 5, in
    // which every POLARITY flips while the walk passes them, so that no decision there
    // depends on it. Channels 80 to 87 take a pulse of the other sign. The same pulses in
    // period 5 on channels 0 to 15 and 88 to 103 fire before the window and not after it,
    // and steady flux the other way, from channel 60 on.
    lane_groups.delete();
    for (int p = 0; p < 4; p++) begin
      int sign;
      sign = polarities[p] ? -1 : 1;
      plan_lanes(p, 48, 59, 4, sign, 1'b1, "pulses of the sign that POLARITY catches");
      plan_lanes(p, 80, 87, 4, -sign, 1'b0, "pulses of the other sign");
      plan_lanes(p, 0, 47, 4, 0, 1'b0, "steady flux");
      plan_lanes(p, 60, 79, 4, 0, 1'b0, "steady flux");
      plan_lanes(p, 88, 127, 4, 0, 1'b0, "steady flux");
      plan_lanes(p, 0, 15, 5, sign, 1'b1, "pulses before the window");
      plan_lanes(p, 16, 47, 5, 0, 1'b0, "steady flux before the window");
      plan_lanes(p, 60, 79, 5, 0, 1'b1, "steady flux right after the window");
      plan_lanes(p, 80, 87, 5, 0, 1'b1, "pulse tails after the window");
      plan_lanes(p, 88, 103, 5, sign, 1'b0, "pulses after the window");
      plan_lanes(p, 104, 127, 5, 0, 1'b1, "steady flux after the window");
    end
    setup_channels(0, 0, 0.0, 0.0);
    add_planned_pulses();
    ramp_auto = 1'b1;
    stream_start_all(1);
    report_periods(0, 0, 4);
    wait_beat(0, 5, 200);
    check_planned_lanes(4);
    for (int p = 0; p < 4; p++) begin
      switch_period[p] = 5;
      switch_first[p] = 48;
      switch_last[p] = 59;
      switch_value[p] = !polarities[p];
      switch_either[p] = 0;
    end

    // flip every POLARITY from the slot of channel 51 on, each write inside the window
    for (int p = 0; p < 4; p++)
      while (last_word_period[p] != 5) @(posedge core_clk);
    while (cycle < last_word_cycle[0] + SLOT_CYCLES * 51) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      longint start, finish;
      align_pclk();
      start = cycle;
      write_trigger(p, thresholds[p], !polarities[p]);
      finish = cycle;
      note($sformatf("polarity: p%0d TRIGGER write from %0d to %0d cycles after the word of channel 127",
                     p, start - last_word_cycle[p], finish - last_word_cycle[p]));
      if (start < last_word_cycle[p] + SLOT_CYCLES * switch_first[p] + POLARITY_MARGIN ||
          finish > last_word_cycle[p] + SLOT_CYCLES * (switch_last[p] + 1) - POLARITY_MARGIN)
        fail($sformatf("bench: the TRIGGER write of p%0d left the slots of channels %0d to %0d",
                       p, switch_first[p], switch_last[p]));
    end

    // before the window the old value decides, after it the new one
    wait_beat(0, 6, 200);
    for (int p = 0; p < 4; p++) begin
      note($sformatf("polarity: p%0d %0d decisions in the window of the write came out alike at both values",
                     p, switch_either[p]));
      if (switch_either[p] != 2 * (switch_last[p] - switch_first[p] + 1))
        fail($sformatf("bench: the window of p%0d held %0d decisions", p, switch_either[p]));
      switch_period[p] = -1;
    end
    check_planned_lanes(5);
    wait_beat(0, 8, 10);
    finish_stream("polarity walks", 6000);
    expect_all_delivered("polarity walks");
  endtask

  // TRIGGER written in the clear walk after an MBIST run
  task automatic polarity_mbist();
    int          thresholds[4] = '{-400, 400, -400, 400};
    bit          polarities[4] = '{1, 0, 1, 0};
    logic [31:0] value;
    longint      done;

    note("polarity: TRIGGER written in the clear walk after an MBIST run");
    block_tuser_all();
    model_mbist_start();
    reg_write(ADDR_MBIST_CTRL, 32'd1);
    wait_mbist_end("polarity");
    done = cycle;
    status_done = 1'b1;
    for (int p = 0; p < 4; p++) write_trigger(p, thresholds[p], polarities[p]);
    reg_read(ADDR_STATUS, value);
    note($sformatf("polarity: TRIGGER of every partition written by %0d cycles after the run, then STATUS %08h",
                   cycle - done, value));
    if (value[3] !== 1'b1) fail($sformatf("polarity: STATUS %08h shows no clear walk after the TRIGGER writes", value));
    wait_release_accept();
    drop_mode = 1'b0;
    for (int p = 0; p < 4; p++) reg_write(partition_base(p) + OFFSET_RECORD, {23'd0, 1'(p % 2), 8'd0});
    load_all_templates(1);
    check_registers("polarity: after MBIST");

    // records of one tap close in their trigger walk
    lane_groups.delete();
    for (int p = 0; p < 4; p++) begin
      plan_lanes(p, 0, 15, 4, -1, polarities[p], "falling pulses");
      plan_lanes(p, 16, 31, 4, 1, !polarities[p], "rising pulses");
      plan_lanes(p, 32, 127, 4, 0, 1'b0, "steady flux");
    end
    setup_channels(0, 0, 0.0, 0.0);
    add_planned_pulses();
    stream_start_all(1);
    report_periods(0, 0, 4);
    wait_beat(0, 5, 200);
    check_planned_lanes(4);
    wait_beat(0, 5, 3990);
    finish_stream("polarity after MBIST", 3000);
    expect_all_delivered("polarity after MBIST");
  endtask

  task automatic test_polarity();
    polarity_registers();
    polarity_decisions();
    polarity_walks();
    polarity_mbist();
  endtask

  // 14: STATUS after resets and around the end of MBIST runs
  localparam int  STATUS_FIRST      = -16;
  localparam int  STATUS_LAST       = 2;
  localparam real STATUS_STEP_MIN   = 0.9;
  localparam real STATUS_STEP_MAX   = 0.98;
  localparam real HELD_STEP_MAX     = 1.2;
  localparam int  HELD_READS        = 4;

  real    core_ns;
  real    pclk_ns;
  int     pin_rise_cycles;
  longint clear_first;
  longint clear_last;

  task automatic measure_clocks();
    real edge_ns;
    @(posedge core_clk);
    edge_ns = $realtime;
    @(posedge core_clk);
    core_ns = $realtime - edge_ns;
    @(negedge pclk);
    edge_ns = $realtime;
    align_pclk();
    pclk_ns = $realtime - edge_ns;
  endtask

  // core cycle count at a later time, and how far into its cycle that time lies
  function automatic longint cycle_at(real at, output real phase);
    real    elapsed;
    longint edges;
    elapsed = (at - core_edge_ns) / core_ns;
    edges = longint'($floor(elapsed));
    phase = elapsed - real'(edges);
    return cycle + edges;
  endfunction

  // Choose the pclk edge of the next read and the cycle of the pin edge that starts its run.
  // A pclk edge keeps nearly the same place in its core cycle for many cycles (the drift is
  // 2 ps a pclk cycle at 6.666 ns), so the edge is searched for, such that the read starts
  // step_min to step_max core cycles later against the rise of mbist_done than the one before.
  // `lead` is the number of cycles from the pin edge to that rise.
  function automatic bit plan_read(bit first_read, int first, real previous, real step_min, real step_max,
                                   int lead, output real at, output longint pin, output real position);
    real    phase;
    longint edge_cycle;
    int     offset;
    for (int n = 1; n < 20000; n++) begin
      at = $realtime + real'(n) * pclk_ns;
      edge_cycle = cycle_at(at, phase);
      if (first_read) offset = first;
      else offset = int'($floor(previous + step_max - phase));
      position = real'(offset) + phase;
      pin = edge_cycle - offset - lead;
      if ((first_read || position >= previous + step_min) && pin >= cycle + 4) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic pin_edge_at(longint at);
    if (at < cycle + 2) fail($sformatf("bench: the mbist_run edge of cycle %0d comes too late", at));
    do @(posedge core_clk); while (cycle < at - 1);
    #1.7;
    if (cycle != at) fail($sformatf("bench: mbist_run rose in cycle %0d, planned %0d", cycle, at));
    mbist_run = 1'b1;
  endtask

  task automatic read_status_at(real at, output logic [31:0] value, output longint start,
                                output real phase, output longint finish);
    while ($realtime < at - pclk_ns / 2.0) align_pclk();
    if ($realtime > at + 0.01 || $realtime < at - 0.01)
      fail($sformatf("bench: a STATUS read planned at %0.3f ns starts at %0.3f ns", at, $realtime));
    start = cycle_at($realtime, phase);
    reg_read(ADDR_STATUS, value);
    finish = cycle;
  endtask

  // a read that ends before the rise of mbist_done shows `during`, one that starts from it on
  // shows `ended`, and one across it either
  function automatic void check_status_read(logic [31:0] value, longint start, longint finish, longint rise,
                                            logic [31:0] during, logic [31:0] ended, string what);
    bit good;
    if (finish < rise) good = value === during;
    else if (start >= rise) good = value === ended;
    else good = value === during || value === ended;
    if (!good)
      fail($sformatf("%s: STATUS %08h in a read from cycle %0d to %0d after the rise of mbist_done, expected %s",
                     what, value, start - rise, finish - rise,
                     finish < rise ? $sformatf("%08h", during) :
                     start >= rise ? $sformatf("%08h", ended) : $sformatf("%08h or %08h", during, ended)));
  endfunction

  // Poll STATUS until bit 3 has stayed clear up to `bound` cycles after the cycle `from` in which
  // the walk became owed. A read that ends within the walk's 256 cycles must show it.
  task automatic status_walk_end(longint from, logic [31:0] owed, int bound, string what);
    logic [31:0] value;
    longint      start;
    bit          cleared;
    cleared = 1'b0;
    do begin
      start = cycle;
      reg_read(ADDR_STATUS, value);
      if (value === owed) begin
        if (cleared)
          fail($sformatf("%s: STATUS bit 3 set again %0d cycles after the walk became owed", what, start - from));
        else if (start >= from + bound)
          fail($sformatf("%s: STATUS %08h in a read from %0d cycles after the walk became owed, bound %0d",
                         what, value, start - from, bound));
      end else if (value === (owed & ~32'h8)) begin
        if (!cleared) begin
          cleared = 1'b1;
          if (cycle <= from + CLEAR_WALK_CYCLES)
            fail($sformatf("%s: STATUS %08h %0d cycles after the walk became owed, before a whole walk",
                           what, value, cycle - from));
          if (clear_first < 0 || cycle - from < clear_first) clear_first = cycle - from;
          if (cycle - from > clear_last) clear_last = cycle - from;
        end
      end else begin
        fail($sformatf("%s: STATUS %08h while the clear walk ends, expected %08h or %08h", what, value, owed,
                       owed & ~32'h8));
      end
    end while (start < from + bound);
  endtask

  // reads answered with an error and data 0 until the APB side sees the core out of reset
  task automatic status_first_read(string what);
    logic [31:0] value;
    bit          error, aborted;
    int          refused;
    refused = 0;
    do begin
      apb_transfer(1'b0, ADDR_STATUS, '0, value, error, aborted);
      if (aborted) fail($sformatf("status: a STATUS read after %s aborted", what));
      if (error) begin
        refused++;
        if (value !== 0) fail($sformatf("status: a STATUS read after %s answered with an error and data %08h",
                                        what, value));
      end
    end while (error && refused < 20);
    note($sformatf("status: %0d reads after %s answered with an error, then STATUS %08h", refused, what, value));
    if (value !== 32'h8)
      fail($sformatf("status: the first STATUS read after %s without an error reads %08h, expected 00000008",
                     what, value));
  endtask

  task automatic status_resets();
    note("status: both resets, then STATUS until it reads 0");
    clear_first = -1;
    clear_last = 0;
    align_pclk();
    core_reset_assert();
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scratch = '0;
    #200.0;
    align_pclk();
    core_reset_release();
    presetn = 1'b1;
    status_first_read("both resets");
    status_walk_end(release_cycle, 32'h8, int'(accept_cycle - release_cycle), "status: after both resets");

    note("status: core_rst_n alone");
    align_pclk();
    core_reset_assert();
    #150.0;
    align_pclk();
    core_reset_release();
    status_first_read("a core reset");
    status_walk_end(release_cycle, 32'h8, int'(accept_cycle - release_cycle), "status: after a core reset");
    note($sformatf("status: the first reads with bit 3 clear ended %0d and %0d cycles after the release",
                   clear_first, clear_last));
  endtask

  // pin to rise of mbist_done, from a run with STATUS at 0
  task automatic status_first_run();
    logic [31:0] value;
    longint      pin;

    note("status: a run from mbist_run, timed from the pin edge");
    model_mbist_start();
    pin = cycle + 4;
    pin_edge_at(pin);
    fork
      begin
        wait_cycles(30);
        mbist_run = 1'b0;
        reg_read(ADDR_STATUS, value);
        if (value !== 32'h1) fail($sformatf("status: STATUS %08h during a run, expected 00000001", value));
      end
      wait_mbist_end("status: first run");
    join
    pin_rise_cycles = int'(done_rise_cycle - pin);
    note($sformatf("status: mbist_done rose %0d cycles after the cycle of the mbist_run edge", pin_rise_cycles));
    status_walk_end(done_rise_cycle, 32'hA, CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES, "status: first run");
  endtask

  // one read a run, each a little later against the rise of mbist_done
  task automatic status_sweep(output real boundary);
    logic [31:0] value;
    longint      pin, start, finish, rise;
    real         at, position, previous, phase, first_position, last_before;
    int          reads;
    string       what;

    note($sformatf("status: one STATUS read a run, from cycle %0d to %0d of the rise of mbist_done",
                   STATUS_FIRST, STATUS_LAST));
    clear_first = -1;
    clear_last = 0;
    boundary = 1.0e9;
    last_before = -1.0e9;
    reads = 0;
    previous = 0.0;
    first_position = 0.0;
    while (reads == 0 || previous < real'(STATUS_LAST)) begin
      if (!plan_read(reads == 0, STATUS_FIRST, previous, STATUS_STEP_MIN, STATUS_STEP_MAX, pin_rise_cycles,
                     at, pin, position)) begin
        fail("bench: no pclk edge found for the next STATUS read");
        return;
      end
      what = $sformatf("status: read %0d", reads);

      // start the run, then read
      model_mbist_start();
      pin_edge_at(pin);
      fork
        begin
          wait_cycles(30);
          mbist_run = 1'b0;
          read_status_at(at, value, start, phase, finish);
        end
        wait_mbist_end(what);
      join
      rise = done_rise_cycle;
      if (real'(start - rise) + phase > position + 1.0e-6 || real'(start - rise) + phase < position - 1.0e-6)
        fail($sformatf("bench: %s started %0.3f cycles after the rise of mbist_done, planned %0.3f", what,
                       real'(start - rise) + phase, position));
      note($sformatf("%s starts at %0.2f core cycles from the rise of mbist_done, in cycle %0d: STATUS %08h", what,
                     position, start - rise, value));

      // the end as the reads see it
      check_status_read(value, start, finish, rise, 32'h1, 32'hA, what);
      if (value !== 32'h1 && boundary > 1.0e8) boundary = position;
      if (value === 32'h1) begin
        last_before = position;
        if (boundary < 1.0e8)
          fail($sformatf("%s: STATUS 00000001 at %0.2f cycles, after a read at %0.2f had shown the end", what,
                         position, boundary));
      end
      status_walk_end(rise, 32'hA, CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES, what);
      if (reads == 0) first_position = position;
      previous = position;
      reads++;
    end
    note($sformatf("status: %0d reads from %0.2f to %0.2f cycles, the last 00000001 at %0.2f, the next at %0.2f",
                   reads, first_position, previous, last_before, boundary));
    note($sformatf("status: the first reads with bit 3 clear ended %0d to %0d cycles after the rise",
                   clear_first, clear_last));
    if (boundary > 1.0e8 || last_before < -1.0e8) fail("status: the reads never met the end of a run");
  endtask

  // first run from the pin edge in cycle `pin`, and a second edge `lead` cycles from its end
  task automatic status_pair(longint pin, int lead, string what, output bit second);
    model_mbist_start();
    pin_edge_at(pin);
    fork
      begin
        wait_cycles(30);
        mbist_run = 1'b0;
        pin_edge_at(pin + pin_rise_cycles + lead);
      end
      wait_mbist_end($sformatf("%s, first run", what));
    join
    second = 1'b0;
    repeat (16) begin
      @(posedge core_clk);
      if (done_fall_cycle >= 0 && !second) begin
        second = 1'b1;
        model_mbist_start();
      end
    end
    mbist_run = 1'b0;
  endtask

  // A second run from the first mbist_run edge after a run that starts one holds off the first
  // run's walk. One read around its end in each pair of runs.
  task automatic status_held(real boundary);
    logic [31:0] value;
    longint      start, finish, rise, pin;
    real         at, position, previous, phase;
    int          lead, earliest, tries;
    bit          second, refused, ended;
    string       what;

    note("status: a second run from the first mbist_run edge after a run that starts one");
    if (reference_run_cycles <= 0 || boundary > 1.0e8) begin
      fail("bench: no run length or end of a run was measured");
      return;
    end

    // search from one cycle before the edge that the pin latency gives
    lead = reference_run_cycles - pin_rise_cycles;
    earliest = 1000;
    refused = 1'b0;
    tries = 0;
    while (!(earliest < 1000 && refused) && tries < 6) begin
      what = $sformatf("status: mbist_run %0d cycles from the end of a run", lead);
      status_pair(cycle + 4, lead, what, second);
      if (second) begin
        wait_mbist_end($sformatf("%s, second run", what));
        earliest = lead;
        lead--;
      end else begin
        refused = 1'b1;
        lead++;
      end
      status_walk_end(done_rise_cycle, 32'hA, CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES, what);
      tries++;
    end
    if (!(earliest < 1000 && refused)) begin
      fail($sformatf("status: no edge of mbist_run near the end of a run %s", refused ? "started a run" :
                     "was refused"));
      return;
    end
    note($sformatf("status: the first edge to start a second run came in cycle %0d from the rise of mbist_done",
                   earliest));

    // reads around the end of the second run
    ended = 1'b0;
    previous = 0.0;
    for (int n = 0; n < HELD_READS; n++) begin
      if (!plan_read(n == 0, int'($floor(boundary)) - 2, previous, STATUS_STEP_MIN, HELD_STEP_MAX,
                     2 * pin_rise_cycles + earliest, at, pin, position)) begin
        fail("bench: no pclk edge found for the next STATUS read");
        return;
      end
      what = $sformatf("status: held read %0d", n);
      status_pair(pin, earliest, what, second);
      if (!second) begin
        fail($sformatf("%s: the mbist_run edge in cycle %0d from the end of a run started nothing", what,
                       earliest));
        return;
      end
      fork
        begin
          reg_read(ADDR_STATUS, value);
          if (value !== 32'h9)
            fail($sformatf("%s: STATUS %08h early in a run that held off a walk, expected 00000009", what, value));
          read_status_at(at, value, start, phase, finish);
        end
        wait_mbist_end($sformatf("%s, second run", what));
      join
      rise = done_rise_cycle;
      if (real'(start - rise) + phase > position + 1.0e-6 || real'(start - rise) + phase < position - 1.0e-6)
        fail($sformatf("bench: %s started %0.3f cycles after the rise of mbist_done, planned %0.3f", what,
                       real'(start - rise) + phase, position));
      note($sformatf("%s starts at %0.2f core cycles from the rise of mbist_done, in cycle %0d: STATUS %08h", what,
                     position, start - rise, value));

      // 9 until the reads see the end, then A
      check_status_read(value, start, finish, rise, 32'h9, 32'hA, what);
      if (value === 32'h9 && ended)
        fail($sformatf("%s: STATUS 00000009 after an earlier read had shown the end", what));
      if (value !== 32'h9) ended = 1'b1;
      status_walk_end(rise, 32'hA, CLEAR_WALK_CYCLES + CLEAR_HOLD_CYCLES, what);
      previous = position;
    end
  endtask

  task automatic test_status();
    real boundary;
    measure_clocks();
    status_resets();
    status_first_run();
    status_sweep(boundary);
    status_held(boundary);
    retire_flushed_events();
    drop_mode = 1'b0;
  endtask

  task automatic run_test(string name);
    if (name == "test_mode" && test_name != name) fail("test_mode runs alone, since it sets the pins from the start");
    case (name)
      "workload":     test_workload();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "reset_length":   test_reset_length();
      "tuser":        test_tuser();
      "backpressure": test_backpressure();
      "host_access":    test_host_access();
      "mbist":        test_mbist();
      "capture":      test_capture();
      "review":       test_review();
      "quadrants":    test_quadrants();
      "test_mode":    test_test_mode();
      "polarity":     test_polarity();
      "status":       test_status();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // The sign-off allows twelve runs, so one run can hold several tests, as in
  // +test=review,polarity. Each test after the first starts after both resets, with the
  // stream settings of a fresh run and its own random numbers.
  string test_list[$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int n = 0; n <= names.len(); n++)
      if (n == names.len() || names[n] == ",") begin
        test_list.push_back(names.substr(start, n - 1));
        start = n + 1;
      end
  endfunction

  function automatic void seed_random(string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    for (int n = 0; n < name.len(); n++)
      random_state = (random_state ^ longint'(name[n])) * 64'h0000_0100_0000_01B3;
    noise_state = random_state ^ 64'h5851_F42D_4C95_7F2D;
    ready_state = random_state ^ 64'h1405_7B7E_F767_814F;
    void'(random32());
    void'(noise32());
    void'(xorshift(ready_state));
  endfunction

  // both resets between two tests of a run
  task automatic restart_run();
    stream_stop_all();
    stream_defaults();
    align_pclk();
    core_reset_assert();
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scratch = '0;
    #200.0;
    align_pclk();
    core_reset_release();
    presetn = 1'b1;
    wait_release_accept();
  endtask

  task automatic finish_run();
    for (int p = 0; p < 4; p++)
      note($sformatf("partition %0d: %0d flux words checked", p, flux_seen[p]));
    note($sformatf("%0d events generated, %0d delivered, %0d dropped", events_generated,
                   events_delivered, dropped_total_expected()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    bench_key = 0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    sample_tdata = '0;
    sample_tuser = '0;
    sample_tvalid = '0;
    event_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ramp_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_run = 1'b0;
    cycle = 0;
    errors = 0;
    check_outputs = 1'b0;
    max_latency = 0;
    saturated_events = 0;
    negative_events = 0;
    figure_periods = 0;
    stream_defaults();
    hold_pending = 1'b0;
    have_first = 1'b0;
    done_previous = 1'b0;
    done_rises = 0;
    done_rise_cycle = -1;
    done_fall_cycle = -1;
    run_cycles = -1;
    reference_run_cycles = 0;
    second_run_lead = -100;
    pin_start_cycles = -1;
    last_waits = 0;
    apb_edge_time = -1.0;
    last_ramp_cycle = -1000;
    release_cycle = 0;
    accept_cycle = 0;
    core_reset_cycle = 0;
    left_samples = '{0, 0};
    for (int p = 0; p < 4; p++) begin
      position[p] = 0;
      tag[p] = 0;
      complete[p] = 1'b0;
      period_index[p] = 0;
      flux_lane_good[p] = 0;
      flux_seen[p] = 0;
      last_word_cycle[p] = 0;
      last_word_period[p] = -1;
      for (int n = 0; n < 64; n++) period_cycle[p][n] = 0;
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < 256; j++) begin
          template_word[p][s][j] = '0;
          template_known[p][s][j] = 1'b0;
        end
    end
    for (int n = 0; n < 1024; n++) begin
      capture_data[n] = '0;
      capture_written[n] = 1'b0;
    end
    model_core_reset();
    scratch = '0;
    bench_key = BENCH_KEY;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = test_name == "test_mode";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 2000;
    split_tests(test_name);
    seed_random(test_list[0]);
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));

    fork
      begin
        #(real'(watchdog_us) * 1000.0 * test_list.size());
        fail($sformatf("watchdog: test %s still running after %0d us", test_name,
                       watchdog_us * test_list.size()));
        finish_run();
      end
    join_none

    power_on_reset();
    foreach (test_list[n]) begin
      if (n > 0) begin
        note($sformatf("test %s follows after both resets", test_list[n]));
        restart_run();
        seed_random(test_list[n]);
      end
      run_test(test_list[n]);
    end
    finish_run();
  end

endmodule
