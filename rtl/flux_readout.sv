// Flux-ramp demodulator and pulse fitter
module flux_readout (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // samples from the channelizer, one stream a partition
  input  logic [255:0] sample_tdata,
  input  logic [3:0]   sample_tuser,
  input  logic [3:0]   sample_tvalid,

  // flux words to tone tracking
  output logic [127:0] flux_tdata,
  output logic [27:0]  flux_tuser,
  output logic [3:0]   flux_tvalid,

  // events
  output logic [63:0]  event_tdata,
  output logic         event_tvalid,
  output logic         event_tlast,
  input  logic         event_tready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // ramp period strobe
  input  logic         ramp_start,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_run,
  output logic         mbist_done,
  output logic         mbist_fail
);
  logic         core_reset_n;
  logic         apb_clk;
  logic         apb_reset_n;

  logic [255:0] ingress_tdata;
  logic [3:0]   ingress_tuser;
  logic [3:0]   ingress_tvalid;
  logic [47:0]  period_count;

  logic [127:0] partition_flux_tdata;
  logic [27:0]  partition_flux_tuser;
  logic [3:0]   partition_flux_tvalid;

  logic [255:0] partition_event_tdata;
  logic [3:0]   partition_event_tvalid;
  logic [3:0]   partition_event_tready;

  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [10:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_error;
  logic [3:0]   clear_busy;

  logic         bist_enable;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_port;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;
  logic [27:0]  partition_bist_fail;
  logic         fifo_bist_fail;
  logic         capture_bist_fail;
  logic [29:0]  macro_fail;

  logic         mbist_pin_start;
  logic         mbist_write_start;
  logic         mbist_start;
  logic         mbist_running;
  logic         controller_done;
  logic         controller_fail;

  logic         fifo_room;
  logic         fifo_push;
  logic [63:0]  fifo_beat_0;
  logic [63:0]  fifo_beat_1;
  logic         fifo_flush;
  logic [7:0]   fifo_flush_events;
  logic         drop_clear;
  logic [15:0]  drop_count;
  logic         capture_event;
  logic [9:0]   capture_event_source;

  logic         request;
  logic         request_write;
  logic [13:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;

  logic         capture_req;
  logic         capture_write;
  logic         capture_memory;
  logic [8:0]   capture_addr;
  logic [31:0]  capture_wdata;
  logic         capture_ack;
  logic [31:0]  capture_rdata;

  logic [15:0]  partition_scan_out;

  // Tie the scan outputs low
  // The chains are stitched in the layout.
  assign scan_out = '0;

  // Resets, clocking and MBIST pins
  test_control u_test_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .core_reset_n    (core_reset_n),
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .mbist_run       (mbist_run),
    .mbist_pin_start (mbist_pin_start),
    .controller_done (controller_done),
    .controller_fail (controller_fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // West port registers
  sample_ingress u_sample_ingress (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_tdata   (sample_tdata),
    .in_tuser   (sample_tuser),
    .in_tvalid  (sample_tvalid),
    .out_tdata  (ingress_tdata),
    .out_tuser  (ingress_tuser),
    .out_tvalid (ingress_tvalid)
  );

  flux_egress u_flux_egress (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .in_tdata   (partition_flux_tdata),
    .in_tuser   (partition_flux_tuser),
    .in_tvalid  (partition_flux_tvalid),
    .out_tdata  (flux_tdata),
    .out_tuser  (flux_tuser),
    .out_tvalid (flux_tvalid)
  );

  // Partitions
  flux_partition u_partition_0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_tdata   (ingress_tdata[63:0]),
    .sample_tuser   (ingress_tuser[0]),
    .sample_tvalid  (ingress_tvalid[0]),
    .sample_tag     (period_count[3:0]),
    .flux_tdata     (partition_flux_tdata[31:0]),
    .flux_tuser     (partition_flux_tuser[6:0]),
    .flux_tvalid    (partition_flux_tvalid[0]),
    .event_tdata    (partition_event_tdata[63:0]),
    .event_tvalid   (partition_event_tvalid[0]),
    .event_tready   (partition_event_tready[0]),
    .cfg_req        (cfg_req[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .cfg_error      (cfg_error[0]),
    .cfg_clear_busy (clear_busy[0]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (partition_bist_fail[6:0]),
    .scan_in        (scan_in[3:0]),
    .scan_out       (partition_scan_out[3:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  flux_partition u_partition_1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_tdata   (ingress_tdata[127:64]),
    .sample_tuser   (ingress_tuser[1]),
    .sample_tvalid  (ingress_tvalid[1]),
    .sample_tag     (period_count[3:0]),
    .flux_tdata     (partition_flux_tdata[63:32]),
    .flux_tuser     (partition_flux_tuser[13:7]),
    .flux_tvalid    (partition_flux_tvalid[1]),
    .event_tdata    (partition_event_tdata[127:64]),
    .event_tvalid   (partition_event_tvalid[1]),
    .event_tready   (partition_event_tready[1]),
    .cfg_req        (cfg_req[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .cfg_error      (cfg_error[1]),
    .cfg_clear_busy (clear_busy[1]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (partition_bist_fail[13:7]),
    .scan_in        (scan_in[7:4]),
    .scan_out       (partition_scan_out[7:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  flux_partition u_partition_2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_tdata   (ingress_tdata[191:128]),
    .sample_tuser   (ingress_tuser[2]),
    .sample_tvalid  (ingress_tvalid[2]),
    .sample_tag     (period_count[3:0]),
    .flux_tdata     (partition_flux_tdata[95:64]),
    .flux_tuser     (partition_flux_tuser[20:14]),
    .flux_tvalid    (partition_flux_tvalid[2]),
    .event_tdata    (partition_event_tdata[191:128]),
    .event_tvalid   (partition_event_tvalid[2]),
    .event_tready   (partition_event_tready[2]),
    .cfg_req        (cfg_req[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .cfg_error      (cfg_error[2]),
    .cfg_clear_busy (clear_busy[2]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (partition_bist_fail[20:14]),
    .scan_in        (scan_in[11:8]),
    .scan_out       (partition_scan_out[11:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  flux_partition u_partition_3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_tdata   (ingress_tdata[255:192]),
    .sample_tuser   (ingress_tuser[3]),
    .sample_tvalid  (ingress_tvalid[3]),
    .sample_tag     (period_count[3:0]),
    .flux_tdata     (partition_flux_tdata[127:96]),
    .flux_tuser     (partition_flux_tuser[27:21]),
    .flux_tvalid    (partition_flux_tvalid[3]),
    .event_tdata    (partition_event_tdata[255:192]),
    .event_tvalid   (partition_event_tvalid[3]),
    .event_tready   (partition_event_tready[3]),
    .cfg_req        (cfg_req[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .cfg_error      (cfg_error[3]),
    .cfg_clear_busy (clear_busy[3]),
    .bist_enable    (bist_enable),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (partition_bist_fail[27:21]),
    .scan_in        (scan_in[15:12]),
    .scan_out       (partition_scan_out[15:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Events
  event_merge u_event_merge (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .ramp_start           (ramp_start),
    .beat_tuser           (ingress_tuser),
    .beat_tvalid          (ingress_tvalid),
    .period_count         (period_count),
    .partition_tdata      (partition_event_tdata),
    .partition_tvalid     (partition_event_tvalid),
    .partition_tready     (partition_event_tready),
    .fifo_room            (fifo_room),
    .fifo_push            (fifo_push),
    .fifo_beat_0          (fifo_beat_0),
    .fifo_beat_1          (fifo_beat_1),
    .fifo_flush           (fifo_flush),
    .fifo_flush_events    (fifo_flush_events),
    .drop_clear           (drop_clear),
    .drop_count           (drop_count),
    .capture_event        (capture_event),
    .capture_event_source (capture_event_source)
  );

  event_fifo u_event_fifo (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .push         (fifo_push),
    .beat_0       (fifo_beat_0),
    .beat_1       (fifo_beat_1),
    .room         (fifo_room),
    .flush        (fifo_flush),
    .flush_events (fifo_flush_events),
    .event_tdata  (event_tdata),
    .event_tvalid (event_tvalid),
    .event_tlast  (event_tlast),
    .event_tready (event_tready),
    .bist_enable  (bist_enable),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_fail    (fifo_bist_fail)
  );

  // Capture
  capture_unit u_capture_unit (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .flux_tdata    (partition_flux_tdata),
    .flux_tuser    (partition_flux_tuser),
    .flux_tvalid   (partition_flux_tvalid),
    .event_seen    (capture_event),
    .event_source  (capture_event_source),
    .host_req      (capture_req),
    .host_write    (capture_write),
    .host_memory   (capture_memory),
    .host_addr     (capture_addr),
    .host_wdata    (capture_wdata),
    .host_ack      (capture_ack),
    .host_rdata    (capture_rdata),
    .mbist_running (mbist_running),
    .bist_enable   (bist_enable),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_port     (bist_port),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (capture_bist_fail)
  );

  // MBIST
  assign mbist_start = mbist_pin_start || mbist_write_start;
  assign macro_fail = {capture_bist_fail, fifo_bist_fail, partition_bist_fail};

  mbist_controller u_mbist_controller (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (mbist_start),
    .running     (mbist_running),
    .done        (controller_done),
    .fail        (controller_fail),
    .macro_fail  (macro_fail),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear)
  );

  // Register access
  apb_bridge u_apb_bridge (
    .clk            (apb_clk),
    .rst_n          (apb_reset_n),
    .core_reset_n   (core_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  core_bridge u_core_bridge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_error      (cfg_error),
    .clear_busy     (clear_busy),
    .capture_req    (capture_req),
    .capture_write  (capture_write),
    .capture_memory (capture_memory),
    .capture_addr   (capture_addr),
    .capture_wdata  (capture_wdata),
    .capture_ack    (capture_ack),
    .capture_rdata  (capture_rdata),
    .mbist_running  (mbist_running),
    .mbist_done     (controller_done),
    .mbist_fail     (controller_fail),
    .macro_fail     (macro_fail),
    .mbist_start    (mbist_write_start),
    .drop_count     (drop_count),
    .drop_clear     (drop_clear),
    .period_count   (period_count)
  );
endmodule
