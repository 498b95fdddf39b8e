// Trigger and fit sequencer
module trigger_fit #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // period control from flux_unwrap
  input  logic        walk_start,
  input  logic [3:0]  walk_tag,
  input  logic        burst_start,
  input  logic        clear_start,
  output logic        clear_busy,

  // state memory, reached through flux_unwrap outside the burst
  output logic        state_read,
  output logic [7:0]  state_read_addr,
  input  logic [31:0] state_rdata,
  output logic        state_write,
  output logic [7:0]  state_write_addr,
  output logic [31:0] state_wdata,

  // configuration
  input  logic        trigger_enable,
  input  logic        trigger_polarity,
  input  logic [15:0] trigger_threshold,
  input  logic [7:0]  record_taps,
  input  logic        record_set,

  // host access to the template memory
  input  logic        template_req,
  input  logic        template_write,
  input  logic        template_select,
  input  logic [7:0]  template_tap,
  input  logic [31:0] template_wdata,
  output logic        template_ack,
  output logic [31:0] template_rdata,

  // closed records
  output logic        record_valid,
  output logic        record_lane,
  output logic [6:0]  record_channel,
  output logic [3:0]  record_tag,
  output logic [27:0] record_energy,
  output logic [27:0] record_derivative,

  // MBIST of the history and template memories
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail_history,
  output logic        bist_fail_template
);

  // Slot schedule, as slot counter values at which each step is loaded.
  // Lane 1 follows lane 0 one slot later in every step, and its record
  // leaves half a slot after lane 0's, so records come 15 cycles apart.
  localparam int READ_LATENCY = 2;
  localparam int SLOTS        = 30;
  localparam int SLOT_READ    = 0;
  localparam int SLOT_CAPTURE = SLOT_READ + 1 + READ_LATENCY;
  localparam int SLOT_TAP     = SLOT_CAPTURE + 1;
  localparam int SLOT_DECIDE  = SLOT_CAPTURE + 2;
  localparam int SLOT_OFFSET  = SLOT_DECIDE + 1;
  localparam int SLOT_PRODUCT = SLOT_TAP + 2 + READ_LATENCY;
  localparam int SLOT_SUM     = SLOT_PRODUCT + 1;
  localparam int SLOT_FIT     = SLOT_SUM + 1;
  localparam int SLOT_COMMIT  = SLOT_FIT + 1;
  localparam int SLOT_RECORD  = SLOT_COMMIT + SLOTS / 2;
  localparam int HOLD_CYCLES  = 4;
  localparam logic [6:0] LAST_CHANNEL = 7'd127;
  localparam logic [8:0] CLEAR_WORDS  = 9'd256;

  logic        gated_clk;
  logic        gate_enable;
  logic        sequencer_busy;

  logic        walk_pending;
  logic [3:0]  walk_tag_pending;
  logic        clear_pending;
  logic [HOLD_CYCLES-1:0] bist_history;
  logic        memory_hold;
  logic        walk_take;
  logic        walk_drop;
  logic        clear_take;
  logic        walk_abort;

  logic        live;
  logic        walk_on;
  logic [4:0]  slot;
  logic [6:0]  channel;
  logic [3:0]  tag;
  logic        before_commit;

  logic        clear_running;
  logic [8:0]  clear_count;
  logic        clear_step;

  logic        history_req;
  logic        history_write;
  logic [7:0]  history_addr;
  logic [63:0] history_wdata;
  logic [63:0] history_rdata;

  logic        template_access;
  logic        template_access_write;
  logic [7:0]  template_address;
  logic [31:0] template_data;
  logic        template_access_select;
  logic        template_access_host;
  logic [63:0] template_read_word;
  logic [READ_LATENCY-1:0] template_return;
  logic [READ_LATENCY-1:0] template_return_host;
  logic        walk_template;
  logic [7:0]  walk_tap;
  logic        host_busy;
  logic        host_start;

  logic [31:0] t_word;
  logic [31:0] u_word;
  logic [63:0] history_word [2];
  logic [31:0] template_word;

  logic        decide_step;
  logic        decide_lane;
  logic [15:0] decide_flux;
  logic [15:0] decide_trigger;
  logic [63:0] decide_history;
  logic [15:0] slope;
  logic [17:0] baseline_sum;
  logic        slope_above;
  logic        fire;
  logic [1:0]  lane_fire;
  logic [14:0] lane_baseline [2];

  logic        offset_step;
  logic        offset_lane;
  logic [15:0] offset_flux;
  logic [14:0] offset_baseline;
  logic [16:0] offset;
  logic [16:0] lane_offset [2];

  logic        product_step;
  logic [16:0] product_offset;
  logic signed [25:0] energy_low;
  logic signed [23:0] energy_high;
  logic signed [25:0] derivative_low;
  logic signed [23:0] derivative_high;

  logic        sum_step;
  logic [32:0] energy_product;
  logic [32:0] derivative_product;
  logic [19:0] energy_term;
  logic [19:0] derivative_term;

  logic        fit_step;
  logic        fit_lane;
  logic [15:0] fit_flux;
  logic [15:0] fit_trigger;
  logic [63:0] fit_history;
  logic        fit_open;
  logic        fit_active;
  logic [7:0]  fit_tap;
  logic [27:0] fit_energy;
  logic [27:0] fit_derivative;
  logic        fit_close;
  logic [2:0]  seen;
  logic [2:0]  seen_next;
  logic [1:0]  result_close;
  logic [63:0] result_history [2];
  logic [15:0] result_trigger [2];
  logic [15:0] result_trigger_upper;

  logic        commit;

  // Catch requests on the free clock. A clear is pending from reset, so
  // that a clear walk follows every reset release even without clear_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending     <= 1'b0;
      walk_tag_pending <= 4'd0;
      clear_pending    <= 1'b1;
      bist_history     <= '0;
    end else begin
      if (walk_start) begin
        walk_pending     <= 1'b1;
        walk_tag_pending <= walk_tag;
      end else if (walk_take || walk_drop) begin
        walk_pending <= 1'b0;
      end
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_take) begin
        clear_pending <= 1'b0;
      end
      bist_history <= {bist_history[HOLD_CYCLES-2:0], bist_enable};
    end
  end

  // Keep the memories idle for a few cycles after bist_enable falls,
  // because the collars block every access around its edges.
  assign memory_hold = bist_enable || (bist_history != '0);

  assign walk_take  = walk_pending && !live && !clear_running && !clear_pending && !memory_hold && !burst_start;
  assign walk_drop  = clear_pending || clear_running || memory_hold || burst_start;
  assign clear_take = clear_pending && !live && !memory_hold;
  assign walk_abort = burst_start || memory_hold || walk_pending || clear_pending;
  assign clear_busy = clear_pending || clear_running;

  // Gate the sequencer and its memories
  assign sequencer_busy = live
                       || clear_running
                       || history_req
                       || state_read
                       || state_write
                       || template_access
                       || (template_return != '0)
                       || host_busy
                       || template_ack
                       || record_valid;

  assign gate_enable = walk_pending || clear_pending || template_req || memory_hold || sequencer_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step the walk, one channel a slot
  assign before_commit = (slot <= 5'(SLOT_COMMIT));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      live    <= 1'b0;
      walk_on <= 1'b0;
      slot    <= 5'd0;
      channel <= 7'd0;
      tag     <= 4'd0;
    end else if (walk_take) begin
      live    <= 1'b1;
      walk_on <= 1'b1;
      slot    <= 5'd0;
      channel <= 7'd0;
      tag     <= walk_tag_pending;
    end else if (live) begin
      if (walk_abort) begin
        walk_on <= 1'b0;
      end
      if (walk_abort && before_commit) begin
        live <= 1'b0;
      end else if (slot == 5'(SLOTS - 1)) begin
        if (walk_on && !walk_abort && channel != LAST_CHANNEL) begin
          slot    <= 5'd0;
          channel <= channel + 7'd1;
        end else begin
          live    <= 1'b0;
          walk_on <= 1'b0;
        end
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // Count the clear walk
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_running <= 1'b0;
      clear_count   <= 9'd0;
    end else if (clear_take) begin
      clear_running <= 1'b1;
      clear_count   <= 9'd0;
    end else if (clear_running) begin
      if (memory_hold || clear_count == CLEAR_WORDS) begin
        clear_running <= 1'b0;
      end
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear_step = clear_running && !clear_count[8] && !memory_hold;

  // An abort before the commit drops the channel whole, and an abort after
  // it lets the channel complete, so a channel is never half written.
  assign commit = live && (slot == 5'(SLOT_COMMIT)) && !walk_abort;

  // Issue history requests
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_req   <= 1'b0;
      history_write <= 1'b0;
      history_addr  <= 8'd0;
    end else begin
      history_req   <= 1'b0;
      history_write <= 1'b0;
      if (clear_step) begin
        history_req   <= 1'b1;
        history_write <= 1'b1;
        history_addr  <= clear_count[7:0];
      end else if (live && !memory_hold) begin
        if (slot == 5'(SLOT_READ) && !walk_abort) begin
          history_req  <= 1'b1;
          history_addr <= {1'b0, channel};
        end
        if (LANES == 2 && slot == 5'(SLOT_READ + 1) && !walk_abort) begin
          history_req  <= 1'b1;
          history_addr <= {1'b1, channel};
        end
        if (commit) begin
          history_req   <= 1'b1;
          history_write <= 1'b1;
          history_addr  <= {1'b0, channel};
        end
        if (LANES == 2 && slot == 5'(SLOT_COMMIT + 1)) begin
          history_req   <= 1'b1;
          history_write <= 1'b1;
          history_addr  <= {1'b1, channel};
        end
      end
    end
  end

  // Write zero for a clear and for a closed record
  always_ff @(posedge gated_clk) begin
    if (clear_step) begin
      history_wdata <= 64'd0;
    end else if (slot == 5'(SLOT_COMMIT)) begin
      history_wdata <= result_close[0] ? 64'd0 : result_history[0];
    end else if (slot == 5'(SLOT_COMMIT + 1)) begin
      history_wdata <= result_close[1] ? 64'd0 : result_history[1];
    end
  end

  // Issue state requests
  assign result_trigger_upper = (LANES == 2) ? result_trigger[1] : 16'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read       <= 1'b0;
      state_read_addr  <= 8'd0;
      state_write      <= 1'b0;
      state_write_addr <= 8'd0;
    end else begin
      state_read  <= 1'b0;
      state_write <= 1'b0;
      if (live && !memory_hold && !walk_abort) begin
        if (slot == 5'(SLOT_READ)) begin
          state_read      <= 1'b1;
          state_read_addr <= {1'b1, channel};
        end
        if (slot == 5'(SLOT_READ + 1)) begin
          state_read      <= 1'b1;
          state_read_addr <= {1'b0, channel};
        end
      end
      if (clear_step) begin
        state_write      <= 1'b1;
        state_write_addr <= clear_count[7:0];
      end else if (live && !memory_hold && slot == 5'(SLOT_COMMIT + 1)) begin
        state_write      <= 1'b1;
        state_write_addr <= {1'b1, channel};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_step) begin
      state_wdata <= 32'd0;
    end else if (slot == 5'(SLOT_COMMIT + 1)) begin
      state_wdata <= {result_trigger_upper, result_trigger[0]};
    end
  end

  // Capture state and history words
  always_ff @(posedge gated_clk) begin
    if (live && slot == 5'(SLOT_CAPTURE)) begin
      t_word          <= state_rdata;
      history_word[0] <= history_rdata;
    end
    if (live && slot == 5'(SLOT_CAPTURE + 1)) begin
      u_word          <= state_rdata;
      history_word[1] <= history_rdata;
    end
  end

  // Share the template memory, walk first
  assign walk_template = live && !memory_hold && !walk_abort
                      && (slot == 5'(SLOT_TAP) || (LANES == 2 && slot == 5'(SLOT_TAP + 1)));

  always_comb begin
    walk_tap = 8'd0;
    if (slot == 5'(SLOT_TAP + 1)) begin
      if (t_word[31]) begin
        walk_tap = history_word[1][63:56];
      end
    end else if (t_word[15]) begin
      walk_tap = history_word[0][63:56];
    end
  end

  // A request stays high for a cycle after its ack, so skip that cycle
  assign host_start = template_req && !host_busy && !template_ack && !memory_hold && !walk_template;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_access     <= 1'b0;
      template_access_write   <= 1'b0;
      template_address    <= 8'd0;
      template_access_host    <= 1'b0;
      template_access_select  <= 1'b0;
      template_return      <= '0;
      template_return_host <= '0;
      host_busy            <= 1'b0;
      template_ack         <= 1'b0;
      template_rdata       <= 32'd0;
    end else begin
      template_access   <= 1'b0;
      template_access_write <= 1'b0;
      template_access_host  <= 1'b0;
      template_ack       <= 1'b0;
      if (walk_template) begin
        template_access  <= 1'b1;
        template_address <= walk_tap;
      end else if (host_start) begin
        template_access    <= 1'b1;
        template_access_write  <= template_write;
        template_address   <= template_tap;
        template_access_host   <= 1'b1;
        template_access_select <= template_select;
        host_busy           <= 1'b1;
      end

      template_return      <= {template_return[READ_LATENCY-2:0], template_access && !template_access_write};
      template_return_host <= {template_return_host[READ_LATENCY-2:0], template_access_host};

      if (template_access && template_access_write && template_access_host) begin
        template_ack <= 1'b1;
        host_busy    <= 1'b0;
      end
      if (template_return[READ_LATENCY-1] && template_return_host[READ_LATENCY-1]) begin
        template_rdata <= template_access_select ? template_read_word[63:32] : template_read_word[31:0];
        template_ack   <= 1'b1;
        host_busy      <= 1'b0;
      end
    end
  end

  // Keep only the set in use
  always_ff @(posedge gated_clk) begin
    if (host_start) begin
      template_data <= template_wdata;
    end
    if (template_return[READ_LATENCY-1] && !template_return_host[READ_LATENCY-1]) begin
      template_word <= record_set ? template_read_word[63:32] : template_read_word[31:0];
    end
  end

  // Decide the trigger and the baseline
  assign decide_lane    = (LANES == 2) && (slot == 5'(SLOT_DECIDE + 1));
  assign decide_step    = live && (slot == 5'(SLOT_DECIDE) || decide_lane);
  assign decide_flux    = decide_lane ? u_word[31:16] : u_word[15:0];
  assign decide_trigger = decide_lane ? t_word[31:16] : t_word[15:0];
  assign decide_history = history_word[decide_lane];

  assign slope        = decide_flux - decide_history[31:16];
  assign baseline_sum = {{2{decide_history[15]}}, decide_history[15:0]}
                      + {{2{decide_history[31]}}, decide_history[31:16]}
                      + {{2{decide_history[47]}}, decide_history[47:32]}
                      + {{2{decide_history[63]}}, decide_history[63:48]};

  // Invert the compare for falling pulses, which fire strictly below the threshold
  assign slope_above = $signed(slope) >= $signed(trigger_threshold);
  assign fire = trigger_enable
             && !decide_trigger[15]
             && decide_trigger[14:12] >= 3'd4
             && (slope_above ^ trigger_polarity);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fire <= 2'b00;
    end else if (decide_step) begin
      lane_fire[decide_lane] <= fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide_step) begin
      lane_baseline[decide_lane] <= decide_trigger[15] ? decide_trigger[14:0] : baseline_sum[17:3];
    end
  end

  // Form the offset from twice the baseline
  assign offset_lane     = (LANES == 2) && (slot == 5'(SLOT_OFFSET + 1));
  assign offset_step     = live && (slot == 5'(SLOT_OFFSET) || offset_lane);
  assign offset_flux     = offset_lane ? u_word[31:16] : u_word[15:0];
  assign offset_baseline = lane_baseline[offset_lane];
  assign offset          = {offset_flux[15], offset_flux} - {offset_baseline[14], offset_baseline, 1'b0};

  always_ff @(posedge gated_clk) begin
    if (offset_step) begin
      lane_offset[offset_lane] <= offset;
    end
  end

  // Multiply in two partial products a term
  assign product_step   = live && (slot == 5'(SLOT_PRODUCT) || (LANES == 2 && slot == 5'(SLOT_PRODUCT + 1)));
  assign product_offset = lane_offset[slot == 5'(SLOT_PRODUCT + 1)];

  always_ff @(posedge gated_clk) begin
    if (product_step) begin
      energy_low      <= $signed(template_word[15:0]) * $signed({1'b0, product_offset[8:0]});
      energy_high     <= $signed(template_word[15:0]) * $signed(product_offset[16:9]);
      derivative_low  <= $signed(template_word[31:16]) * $signed({1'b0, product_offset[8:0]});
      derivative_high <= $signed(template_word[31:16]) * $signed(product_offset[16:9]);
    end
  end

  // Add the partial products and scale
  assign sum_step           = live && (slot == 5'(SLOT_SUM) || (LANES == 2 && slot == 5'(SLOT_SUM + 1)));
  assign energy_product     = {energy_high, 9'd0} + {{7{energy_low[25]}}, energy_low};
  assign derivative_product = {derivative_high, 9'd0} + {{7{derivative_low[25]}}, derivative_low};

  always_ff @(posedge gated_clk) begin
    if (sum_step) begin
      energy_term     <= energy_product[32:13];
      derivative_term <= derivative_product[32:13];
    end
  end

  // Fit, close or shift
  assign fit_lane    = (LANES == 2) && (slot == 5'(SLOT_FIT + 1));
  assign fit_step    = live && (slot == 5'(SLOT_FIT) || fit_lane);
  assign fit_flux    = fit_lane ? u_word[31:16] : u_word[15:0];
  assign fit_trigger = fit_lane ? t_word[31:16] : t_word[15:0];
  assign fit_history = history_word[fit_lane];
  assign fit_open    = fit_trigger[15];
  assign fit_active  = fit_open || lane_fire[fit_lane];
  assign fit_tap     = fit_open ? fit_history[63:56] : 8'd0;
  assign fit_close   = fit_tap >= record_taps;
  assign seen        = fit_trigger[14:12];
  assign seen_next   = (seen >= 3'd4) ? 3'd4 : seen + 3'd1;

  assign fit_energy     = (fit_open ? fit_history[55:28] : 28'd0) + {{8{energy_term[19]}}, energy_term};
  assign fit_derivative = (fit_open ? fit_history[27:0] : 28'd0) + {{8{derivative_term[19]}}, derivative_term};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_close <= 2'b00;
    end else if (fit_step) begin
      result_close[fit_lane] <= fit_active && fit_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fit_step) begin
      if (fit_active) begin
        result_history[fit_lane] <= {fit_tap + 8'd1, fit_energy, fit_derivative};
        if (fit_close) begin
          result_trigger[fit_lane] <= 16'd0;
        end else if (fit_open) begin
          result_trigger[fit_lane] <= fit_trigger;
        end else begin
          result_trigger[fit_lane] <= {1'b1, lane_baseline[fit_lane]};
        end
      end else begin
        result_history[fit_lane] <= {fit_history[47:0], fit_flux};
        result_trigger[fit_lane] <= {1'b0, seen_next, 12'd0};
      end
    end
  end

  // Emit closed records
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_lane  <= 1'b0;
    end else begin
      record_valid <= 1'b0;
      if (commit && result_close[0]) begin
        record_valid <= 1'b1;
        record_lane  <= 1'b0;
      end
      if (LANES == 2 && live && slot == 5'(SLOT_RECORD) && result_close[1]) begin
        record_valid <= 1'b1;
        record_lane  <= 1'b1;
      end
    end
  end

  assign record_channel    = channel;
  assign record_tag        = tag;
  assign record_energy     = result_history[record_lane][55:28];
  assign record_derivative = result_history[record_lane][27:0];

  // Memories on the gated clock
  sram_1p_256x64 u_history (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .req         (history_req),
    .write       (history_write),
    .addr        (history_addr),
    .wdata       (history_wdata),
    .wmask       ({64{1'b1}}),
    .rdata       (history_rdata),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_history)
  );

  sram_1p_256x64 u_template (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .req         (template_access),
    .write       (template_access_write),
    .addr        (template_address),
    .wdata       ({template_data, template_data}),
    .wmask       ({{32{template_access_select}}, {32{!template_access_select}}}),
    .rdata       (template_read_word),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail_template)
  );

endmodule
