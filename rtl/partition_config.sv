// Partition registers and access decode
module partition_config #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // register and memory access pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,

  // register fields
  output logic [4:0]  ramp_quanta,
  output logic [15:0] trigger_threshold,
  output logic        trigger_enable,
  output logic        trigger_polarity,
  output logic [7:0]  record_taps,
  output logic        record_set,

  // lost events
  input  logic        queue_dropped,
  input  logic        record_dropped,

  // completed sums of each lane; select 0 for I, 1 for Q
  output logic        sum_read_0,
  output logic        sum_read_1,
  output logic        sum_select,
  output logic [6:0]  sum_channel,
  input  logic        sum_grant_0,
  input  logic        sum_grant_1,
  input  logic        sum_valid_0,
  input  logic        sum_valid_1,
  input  logic [31:0] sum_rdata_0,
  input  logic [31:0] sum_rdata_1,

  // template memory in the sequencer
  output logic        template_req,
  output logic        template_write,
  output logic        template_select,
  output logic [7:0]  template_tap,
  output logic [31:0] template_wdata,
  input  logic        template_ack,
  input  logic [31:0] template_rdata
);
  typedef enum logic [2:0] {
    IDLE,
    SUM_WAIT,
    SUM_DATA,
    TEMPLATE_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [31:0] wdata_q;
  logic        fields_load;
  logic        fields_fresh;

  logic        in_registers;
  logic        register_named;
  logic        in_sums;
  logic        in_templates;
  logic        sum_lane;
  logic        sum_absent;
  logic        sum_grant;
  logic        sum_valid;
  logic [31:0] sum_rdata;
  logic [31:0] register_rdata;
  logic        accept;
  logic        register_write;

  logic [15:0] dropped;
  logic [1:0]  dropped_step;
  logic [16:0] dropped_sum;

  // Register the pins, and hold the access fields while a request is served
  assign fields_load = (state == IDLE) | (state == DONE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q    <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= '0;
      wdata_q      <= '0;
      fields_fresh <= 1'b0;
    end else begin
      request_q    <= cfg_req;
      fields_fresh <= fields_load;
      if (fields_load) begin
        write_q   <= cfg_write;
        address_q <= cfg_addr;
        wdata_q   <= cfg_wdata;
      end
    end
  end

  // Decode the word address
  assign in_registers   = (address_q[10:6] == 5'd0);
  assign register_named = in_registers & (address_q[5:2] == 4'd0);
  assign in_sums        = (address_q[10:9] == 2'b01);
  assign in_templates   = (address_q[10:9] == 2'b10);
  assign sum_lane       = address_q[8];
  assign sum_absent     = sum_lane & (LANES < 2);

  // A request that rose during an abandoned access waits one cycle for its fields
  assign accept         = (state == IDLE) & request_q & fields_fresh;
  assign register_write = accept & register_named & write_q;

  always_comb begin
    case (address_q[1:0])
      2'd0:    register_rdata = {27'd0, ramp_quanta};
      2'd1:    register_rdata = {14'd0, trigger_polarity, trigger_enable, trigger_threshold};
      2'd2:    register_rdata = {23'd0, record_set, record_taps};
      default: register_rdata = {16'd0, dropped};
    endcase
  end

  // Route sum reads to the lane
  assign sum_select  = address_q[0];
  assign sum_channel = address_q[7:1];
  assign sum_read_0  = (state == SUM_WAIT) & request_q & ~sum_lane;
  assign sum_read_1  = (state == SUM_WAIT) & request_q & sum_lane;
  assign sum_grant   = sum_lane ? sum_grant_1 : sum_grant_0;
  assign sum_valid   = sum_lane ? sum_valid_1 : sum_valid_0;
  assign sum_rdata   = sum_lane ? sum_rdata_1 : sum_rdata_0;

  // Hold a template request until the sequencer answers it
  assign template_req    = (state == TEMPLATE_WAIT);
  assign template_write  = write_q;
  assign template_select = address_q[8];
  assign template_tap    = address_q[7:0];
  assign template_wdata  = wdata_q;

  // Answer once per request, then wait for the request to fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            if (register_named) begin
              cfg_ack   <= 1'b1;
              cfg_rdata <= write_q ? 32'd0 : register_rdata;
              cfg_error <= 1'b0;
              state     <= DONE;
            end else if (in_sums && (write_q || sum_absent)) begin
              cfg_ack   <= 1'b1;
              cfg_rdata <= '0;
              cfg_error <= 1'b0;
              state     <= DONE;
            end else if (in_sums) begin
              state <= SUM_WAIT;
            end else if (in_templates) begin
              state <= TEMPLATE_WAIT;
            end else begin
              cfg_ack   <= 1'b1;
              cfg_rdata <= '0;
              cfg_error <= 1'b1;
              state     <= DONE;
            end
          end
        end
        SUM_WAIT: begin
          if (!request_q) begin
            state <= IDLE;
          end else if (sum_grant) begin
            state <= SUM_DATA;
          end
        end
        SUM_DATA: begin
          if (sum_valid) begin
            if (request_q) begin
              cfg_ack   <= 1'b1;
              cfg_rdata <= sum_rdata;
              cfg_error <= 1'b0;
              state     <= DONE;
            end else begin
              state <= IDLE;
            end
          end
        end
        TEMPLATE_WAIT: begin
          if (template_ack) begin
            if (request_q) begin
              cfg_ack   <= 1'b1;
              cfg_rdata <= write_q ? 32'd0 : template_rdata;
              cfg_error <= 1'b0;
              state     <= DONE;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!request_q) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Write the register fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_quanta       <= 5'd1;
      trigger_threshold <= 16'h7FFF;
      trigger_enable    <= 1'b0;
      trigger_polarity  <= 1'b0;
      record_taps       <= 8'd15;
      record_set        <= 1'b0;
    end else if (register_write) begin
      case (address_q[1:0])
        2'd0: begin
          ramp_quanta <= wdata_q[4:0];
        end
        2'd1: begin
          trigger_threshold <= wdata_q[15:0];
          trigger_enable    <= wdata_q[16];
          trigger_polarity  <= wdata_q[17];
        end
        2'd2: begin
          record_taps <= wdata_q[7:0];
          record_set  <= wdata_q[8];
        end
        default: begin
        end
      endcase
    end
  end

  // Count lost events, saturating; a write of PSTATUS clears the count
  assign dropped_step = {1'b0, queue_dropped} + {1'b0, record_dropped};
  assign dropped_sum  = {1'b0, dropped} + {15'd0, dropped_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (register_write && address_q[1:0] == 2'd3) begin
      dropped <= {14'd0, dropped_step};
    end else if (dropped_sum[16]) begin
      dropped <= 16'hFFFF;
    end else begin
      dropped <= dropped_sum[15:0];
    end
  end
endmodule
