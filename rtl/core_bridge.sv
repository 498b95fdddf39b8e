// Core side of the APB handshake
module core_bridge (
  input  logic         clk,
  input  logic         rst_n,

  // request from the APB side, held while request is high
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_addr,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,

  // partition configuration buses, partition p in bits 32p+31 to 32p
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [10:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_error,
  input  logic [3:0]   clear_busy,

  // capture registers and memory
  output logic         capture_req,
  output logic         capture_write,
  output logic         capture_memory,
  output logic [8:0]   capture_addr,
  output logic [31:0]  capture_wdata,
  input  logic         capture_ack,
  input  logic [31:0]  capture_rdata,

  // MBIST
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [29:0]  macro_fail,
  output logic         mbist_start,

  // event drops and the ramp period count
  input  logic [15:0]  drop_count,
  output logic         drop_clear,
  input  logic [47:0]  period_count
);
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PARTITION,
    CAPTURE,
    RESPOND
  } state_t;

  // Word offsets of the top registers
  localparam logic [3:0] STATUS = 4'h4;
  localparam logic [3:0] MBIST_CTRL = 4'h5;
  localparam logic [3:0] MBIST_FAIL = 4'h6;
  localparam logic [3:0] EVENT_DROP = 4'h8;
  localparam logic [3:0] PERIOD_LO = 4'h9;
  localparam logic [3:0] PERIOD_HI = 4'hA;

  state_t      state;
  logic        request_synchronized;

  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;

  logic        partition_window;
  logic [1:0]  partition;
  logic        capture_window;
  logic        top_window;
  logic        capture_register;
  logic        capture_access;
  logic        top_access;
  logic        top_mapped;
  logic [31:0] top_rdata;

  logic [2:0]  cfg_quiet;
  logic [15:0] period_high;

  logic        done_last;
  logic        run_end;
  logic        walk_owed;
  logic        walk_flag;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synchronized)
  );

  // Take the held request into the core domain
  // These are data flops without reset, loaded only while the held fields are stable.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synchronized) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // Hold the clear walk flag until a partition shows the walk
  // The partitions raise clear_busy a few cycles after the controller's done
  // and after the release of reset, so STATUS bit 3 is set from the cycle in
  // which done rises, and from reset, until clear_busy is seen.
  assign run_end = mbist_done && !done_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_last <= 1'b0;
      walk_owed <= 1'b1;
    end else begin
      done_last <= mbist_done;
      if (run_end) begin
        walk_owed <= 1'b1;
      end else if (|clear_busy) begin
        walk_owed <= 1'b0;
      end
    end
  end

  assign walk_flag = walk_owed || run_end || (|clear_busy);

  // Decode the address
  assign partition_window = access_addr[13];
  assign partition = access_addr[12:11];
  assign capture_window = access_addr[13:9] == 5'b00010;
  assign top_window = access_addr[13:4] == 10'd0;
  assign capture_register = top_window && access_addr[3:2] == 2'b11;
  assign capture_access = (capture_window && !access_write) || capture_register;
  assign top_access = state == DECODE && request_synchronized && !partition_window && !capture_access;

  always_comb begin
    top_mapped = 1'b1;
    top_rdata = '0;
    case (access_addr[3:0])
      STATUS: top_rdata = {28'd0, walk_flag, mbist_fail, mbist_done, mbist_running};
      MBIST_CTRL: top_rdata = '0;
      MBIST_FAIL: top_rdata = {2'd0, macro_fail};
      EVENT_DROP: top_rdata = {16'd0, drop_count};
      PERIOD_LO: top_rdata = period_count[31:0];
      PERIOD_HI: top_rdata = {16'd0, period_high};
      default: top_mapped = 1'b0;
    endcase
    if (!top_window || access_write) begin
      top_rdata = '0;
    end
  end

  // Serve one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_quiet <= '0;
      capture_req <= 1'b0;
      capture_write <= 1'b0;
      capture_memory <= 1'b0;
      capture_addr <= '0;
      capture_wdata <= '0;
      mbist_start <= 1'b0;
      drop_clear <= 1'b0;
      period_high <= '0;
    end else begin
      mbist_start <= 1'b0;
      drop_clear <= 1'b0;
      if (cfg_quiet != 3'd0) begin
        cfg_quiet <= cfg_quiet - 3'd1;
      end
      case (state)
        IDLE: begin
          if (request_synchronized) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!request_synchronized) begin
            state <= IDLE;
          end else if (partition_window) begin
            if (cfg_quiet == 3'd0) begin
              cfg_req <= 4'b0001 << partition;
              cfg_write <= access_write;
              cfg_addr <= access_addr[10:0];
              cfg_wdata <= access_wdata;
              state <= PARTITION;
            end
          end else if (capture_access) begin
            capture_req <= 1'b1;
            capture_write <= access_write;
            capture_memory <= capture_window;
            capture_addr <= capture_window ? access_addr[8:0] : {7'd0, access_addr[1:0]};
            capture_wdata <= access_wdata;
            state <= CAPTURE;
          end else begin
            if (top_window && access_write && access_addr[3:0] == MBIST_CTRL) begin
              mbist_start <= access_wdata[0];
            end
            if (top_window && access_write && access_addr[3:0] == EVENT_DROP) begin
              drop_clear <= 1'b1;
            end
            if (top_window && !access_write && access_addr[3:0] == PERIOD_LO) begin
              period_high <= period_count[47:32];
            end
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end

        PARTITION: begin
          if (!request_synchronized || cfg_ack[partition]) begin
            cfg_req <= '0;
            cfg_quiet <= 3'd4;
          end
          if (!request_synchronized) begin
            state <= IDLE;
          end else if (cfg_ack[partition]) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end

        CAPTURE: begin
          if (!request_synchronized || capture_ack) begin
            capture_req <= 1'b0;
          end
          if (!request_synchronized) begin
            state <= IDLE;
          end else if (capture_ack) begin
            acknowledge <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (!request_synchronized) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the answer while acknowledge is high
  // No reset here, so a core reset leaves the answer stable while the APB side may still sample it.
  always_ff @(posedge clk) begin
    if (top_access) begin
      response_rdata <= top_rdata;
      response_error <= !(capture_window || (top_window && top_mapped));
    end else if (state == PARTITION && request_synchronized && cfg_ack[partition]) begin
      response_rdata <= access_write ? 32'd0 : cfg_rdata[32 * partition +: 32];
      response_error <= cfg_error[partition];
    end else if (state == CAPTURE && request_synchronized && capture_ack) begin
      response_rdata <= access_write ? 32'd0 : capture_rdata;
      response_error <= 1'b0;
    end
  end
endmodule
