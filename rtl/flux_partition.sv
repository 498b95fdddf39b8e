// Flux-ramp demodulator partition
module flux_partition #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // sample stream
  input  logic [63:0] sample_tdata,
  input  logic        sample_tuser,
  input  logic        sample_tvalid,
  input  logic [3:0]  sample_tag,

  // flux words
  output logic [31:0] flux_tdata,
  output logic [6:0]  flux_tuser,
  output logic        flux_tvalid,

  // event queue
  output logic [63:0] event_tdata,
  output logic        event_tvalid,
  input  logic        event_tready,

  // register and memory access
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        cfg_clear_busy,

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [6:0]  bist_fail,

  // scan
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);
  logic        reset_n;

  // Retime the reset release at the partition, so that its own tree gets a whole cycle
  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // MBIST pins
  logic        bist_enable_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_port_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;
  logic        bist_enable_last;
  logic        queue_flush;

  // samples and beat control
  logic [63:0] sample_data;
  logic        beat_valid;
  logic [4:0]  beat_index;
  logic [6:0]  beat_channel;
  logic        beat_parity;
  logic [3:0]  beat_tag;

  logic        reference_valid;
  logic [4:0]  reference_index;
  logic [6:0]  reference_channel;
  logic        reference_parity;
  logic        accumulate_valid;
  logic [4:0]  accumulate_index;
  logic [6:0]  accumulate_channel;
  logic        accumulate_parity;
  logic        word_valid;
  logic [6:0]  word_channel;

  logic [4:0]  ramp_quanta;
  logic [15:0] cosine;
  logic [15:0] sine;

  // lanes
  logic [15:0] phase_0;
  logic [31:0] final_i_0;
  logic [31:0] final_q_0;
  logic [15:0] flux_phase_0;
  logic        sum_grant_0;
  logic        sum_valid_0;
  logic [31:0] sum_rdata_0;
  logic        bist_fail_i_0;
  logic        bist_fail_q_0;

  logic [15:0] flux_phase_1;
  logic        sum_grant_1;
  logic        sum_valid_1;
  logic [31:0] sum_rdata_1;
  logic        bist_fail_i_1;
  logic        bist_fail_q_1;

  logic        sum_read_0;
  logic        sum_read_1;
  logic        sum_select;
  logic [6:0]  sum_channel;

  // walk and state memory
  logic        walk_start;
  logic [3:0]  walk_tag;
  logic        burst_start;
  logic        clear_start;
  logic        clear_busy;
  logic        state_read;
  logic [7:0]  state_read_addr;
  logic [31:0] state_rdata;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [31:0] state_wdata;
  logic        bist_fail_state;
  logic        bist_fail_history;
  logic        bist_fail_template;

  // configuration
  logic [15:0] trigger_threshold;
  logic        trigger_enable;
  logic        trigger_polarity;
  logic [7:0]  record_taps;
  logic        record_set;
  logic        template_req;
  logic        template_write;
  logic        template_select;
  logic [7:0]  template_tap;
  logic [31:0] template_wdata;
  logic        template_ack;
  logic [31:0] template_rdata;

  // events
  logic        record_valid;
  logic        record_lane;
  logic [6:0]  record_channel;
  logic [3:0]  record_tag;
  logic [27:0] record_energy;
  logic [27:0] record_derivative;
  logic        divider_ready;
  logic        divider_valid;
  logic [63:0] divider_event;
  logic [63:0] queue_event;
  logic        queue_valid;
  logic        queue_ready;
  logic        queue_dropped;
  logic        record_dropped;

  // Register the MBIST pins
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_enable_q    <= 1'b0;
      bist_men_q       <= 1'b0;
      bist_wen_q       <= 1'b0;
      bist_port_q      <= 1'b0;
      bist_addr_q      <= '0;
      bist_data_q      <= 1'b0;
      bist_clear_q     <= 1'b0;
      bist_enable_last <= 1'b0;
    end else begin
      bist_enable_q    <= bist_enable;
      bist_men_q       <= bist_men;
      bist_wen_q       <= bist_wen;
      bist_port_q      <= bist_port;
      bist_addr_q      <= bist_addr;
      bist_data_q      <= bist_data;
      bist_clear_q     <= bist_clear;
      bist_enable_last <= bist_enable_q;
    end
  end

  assign queue_flush = bist_enable_q & ~bist_enable_last;

  // Samples in
  sample_input u_sample_input (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .sample_tdata  (sample_tdata),
    .sample_tuser  (sample_tuser),
    .sample_tvalid (sample_tvalid),
    .sample_tag    (sample_tag),
    .bist_enable   (bist_enable_q),
    .sample_data   (sample_data),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_channel  (beat_channel),
    .beat_parity   (beat_parity),
    .beat_tag      (beat_tag)
  );

  // Carry the beat control beside the phase CORDIC
  beat_delay #(
    .WIDTH  (13),
    .STAGES (9)
  ) u_beat_delay_reference (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .flush     (bist_enable_q),
    .in_valid  (beat_valid),
    .in_data   ({beat_index, beat_channel, beat_parity}),
    .out_valid (reference_valid),
    .out_data  ({reference_index, reference_channel, reference_parity})
  );

  beat_delay #(
    .WIDTH  (13),
    .STAGES (1)
  ) u_beat_delay_accumulate (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .flush     (bist_enable_q),
    .in_valid  (reference_valid),
    .in_data   ({reference_index, reference_channel, reference_parity}),
    .out_valid (accumulate_valid),
    .out_data  ({accumulate_index, accumulate_channel, accumulate_parity})
  );

  // Carry the last samples on through the sums and the flux CORDIC
  beat_delay #(
    .WIDTH  (7),
    .STAGES (13)
  ) u_beat_delay_word (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .flush     (bist_enable_q),
    .in_valid  (accumulate_valid & (accumulate_index == 5'd31)),
    .in_data   (accumulate_channel),
    .out_valid (word_valid),
    .out_data  (word_channel)
  );

  ramp_reference u_ramp_reference (
    .clk    (core_clk),
    .rst_n  (reset_n),
    .quanta (ramp_quanta),
    .index  (reference_index),
    .cosine (cosine),
    .sine   (sine)
  );

  // Lane 0
  phase_cordic u_phase_cordic_0 (
    .clk   (core_clk),
    .rst_n (reset_n),
    .in_i  (sample_data[15:0]),
    .in_q  (sample_data[31:16]),
    .phase (phase_0)
  );

  ramp_accumulator u_ramp_accumulator_0 (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .flush        (bist_enable_q),
    .beat_valid   (accumulate_valid),
    .beat_index   (accumulate_index),
    .beat_channel (accumulate_channel),
    .beat_parity  (accumulate_parity),
    .phase        (phase_0),
    .cosine       (cosine),
    .sine         (sine),
    .final_i      (final_i_0),
    .final_q      (final_q_0),
    .host_read    (sum_read_0),
    .host_select  (sum_select),
    .host_channel (sum_channel),
    .host_grant   (sum_grant_0),
    .host_valid   (sum_valid_0),
    .host_rdata   (sum_rdata_0),
    .bist_enable  (bist_enable_q),
    .bist_men     (bist_men_q),
    .bist_wen     (bist_wen_q),
    .bist_port    (bist_port_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_clear   (bist_clear_q),
    .bist_fail_i  (bist_fail_i_0),
    .bist_fail_q  (bist_fail_q_0)
  );

  flux_cordic u_flux_cordic_0 (
    .clk   (core_clk),
    .rst_n (reset_n),
    .sum_i (final_i_0),
    .sum_q (final_q_0),
    .phase (flux_phase_0)
  );

  // Lane 1
  if (LANES > 1) begin : lane_1
    logic [15:0] phase_1;
    logic [31:0] final_i_1;
    logic [31:0] final_q_1;

    phase_cordic u_phase_cordic (
      .clk   (core_clk),
      .rst_n (reset_n),
      .in_i  (sample_data[47:32]),
      .in_q  (sample_data[63:48]),
      .phase (phase_1)
    );

    ramp_accumulator u_ramp_accumulator (
      .clk          (core_clk),
      .rst_n        (reset_n),
      .flush        (bist_enable_q),
      .beat_valid   (accumulate_valid),
      .beat_index   (accumulate_index),
      .beat_channel (accumulate_channel),
      .beat_parity  (accumulate_parity),
      .phase        (phase_1),
      .cosine       (cosine),
      .sine         (sine),
      .final_i      (final_i_1),
      .final_q      (final_q_1),
      .host_read    (sum_read_1),
      .host_select  (sum_select),
      .host_channel (sum_channel),
      .host_grant   (sum_grant_1),
      .host_valid   (sum_valid_1),
      .host_rdata   (sum_rdata_1),
      .bist_enable  (bist_enable_q),
      .bist_men     (bist_men_q),
      .bist_wen     (bist_wen_q),
      .bist_port    (bist_port_q),
      .bist_addr    (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_clear   (bist_clear_q),
      .bist_fail_i  (bist_fail_i_1),
      .bist_fail_q  (bist_fail_q_1)
    );

    flux_cordic u_flux_cordic (
      .clk   (core_clk),
      .rst_n (reset_n),
      .sum_i (final_i_1),
      .sum_q (final_q_1),
      .phase (flux_phase_1)
    );
  end else begin : lane_1_absent
    assign flux_phase_1  = '0;
    assign sum_grant_1   = 1'b0;
    assign sum_valid_1   = 1'b0;
    assign sum_rdata_1   = '0;
    assign bist_fail_i_1 = 1'b0;
    assign bist_fail_q_1 = 1'b0;
  end

  // Unwrap and flux words out
  flux_unwrap #(
    .LANES (LANES)
  ) u_flux_unwrap (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .bist_enable      (bist_enable_q),
    .entry_valid      (beat_valid),
    .entry_index      (beat_index),
    .entry_channel    (beat_channel),
    .entry_tag        (beat_tag),
    .word_valid       (word_valid),
    .word_channel     (word_channel),
    .phase_0          (flux_phase_0),
    .phase_1          (flux_phase_1),
    .flux_tdata       (flux_tdata),
    .flux_tuser       (flux_tuser),
    .flux_tvalid      (flux_tvalid),
    .walk_start       (walk_start),
    .walk_tag         (walk_tag),
    .burst_start      (burst_start),
    .clear_start      (clear_start),
    .state_read       (state_read),
    .state_read_addr  (state_read_addr),
    .state_rdata      (state_rdata),
    .state_write      (state_write),
    .state_write_addr (state_write_addr),
    .state_wdata      (state_wdata),
    .bist_men         (bist_men_q),
    .bist_wen         (bist_wen_q),
    .bist_port        (bist_port_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (bist_fail_state)
  );

  // Trigger, fit and clear walk
  trigger_fit #(
    .LANES (LANES)
  ) u_trigger_fit (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .walk_start         (walk_start),
    .walk_tag           (walk_tag),
    .burst_start        (burst_start),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .state_read         (state_read),
    .state_read_addr    (state_read_addr),
    .state_rdata        (state_rdata),
    .state_write        (state_write),
    .state_write_addr   (state_write_addr),
    .state_wdata        (state_wdata),
    .trigger_enable     (trigger_enable),
    .trigger_polarity   (trigger_polarity),
    .trigger_threshold  (trigger_threshold),
    .record_taps        (record_taps),
    .record_set         (record_set),
    .template_req       (template_req),
    .template_write     (template_write),
    .template_select    (template_select),
    .template_tap       (template_tap),
    .template_wdata     (template_wdata),
    .template_ack       (template_ack),
    .template_rdata     (template_rdata),
    .record_valid       (record_valid),
    .record_lane        (record_lane),
    .record_channel     (record_channel),
    .record_tag         (record_tag),
    .record_energy      (record_energy),
    .record_derivative  (record_derivative),
    .bist_enable        (bist_enable_q),
    .bist_men           (bist_men_q),
    .bist_wen           (bist_wen_q),
    .bist_port          (bist_port_q),
    .bist_addr          (bist_addr_q),
    .bist_data          (bist_data_q),
    .bist_clear         (bist_clear_q),
    .bist_fail_history  (bist_fail_history),
    .bist_fail_template (bist_fail_template)
  );

  // Event path
  assign record_dropped = record_valid & ~divider_ready;

  event_divider u_event_divider (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .in_valid      (record_valid),
    .in_ready      (divider_ready),
    .in_lane       (record_lane),
    .in_channel    (record_channel),
    .in_tag        (record_tag),
    .in_energy     (record_energy),
    .in_derivative (record_derivative),
    .out_valid     (divider_valid),
    .out_event     (divider_event)
  );

  event_queue #(
    .DEPTH (16)
  ) u_event_queue (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .flush     (queue_flush),
    .in_valid  (divider_valid),
    .in_event  (divider_event),
    .out_event (queue_event),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .dropped   (queue_dropped)
  );

  event_output u_event_output (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .queue_event  (queue_event),
    .queue_valid  (queue_valid),
    .queue_ready  (queue_ready),
    .event_tdata  (event_tdata),
    .event_tvalid (event_tvalid),
    .event_tready (event_tready)
  );

  // Registers and access decode
  partition_config #(
    .LANES (LANES)
  ) u_partition_config (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .cfg_error         (cfg_error),
    .ramp_quanta       (ramp_quanta),
    .trigger_threshold (trigger_threshold),
    .trigger_enable    (trigger_enable),
    .trigger_polarity  (trigger_polarity),
    .record_taps       (record_taps),
    .record_set        (record_set),
    .queue_dropped     (queue_dropped),
    .record_dropped    (record_dropped),
    .sum_read_0        (sum_read_0),
    .sum_read_1        (sum_read_1),
    .sum_select        (sum_select),
    .sum_channel       (sum_channel),
    .sum_grant_0       (sum_grant_0),
    .sum_grant_1       (sum_grant_1),
    .sum_valid_0       (sum_valid_0),
    .sum_valid_1       (sum_valid_1),
    .sum_rdata_0       (sum_rdata_0),
    .sum_rdata_1       (sum_rdata_1),
    .template_req      (template_req),
    .template_write    (template_write),
    .template_select   (template_select),
    .template_tap      (template_tap),
    .template_wdata    (template_wdata),
    .template_ack      (template_ack),
    .template_rdata    (template_rdata)
  );

  // Register the remaining outputs
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_clear_busy <= 1'b0;
      bist_fail      <= '0;
    end else begin
      cfg_clear_busy <= clear_busy;
      bist_fail      <= {bist_fail_template, bist_fail_history, bist_fail_state,
                         bist_fail_q_1, bist_fail_i_1, bist_fail_q_0, bist_fail_i_0};
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;
endmodule
