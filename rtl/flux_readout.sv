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
endmodule
