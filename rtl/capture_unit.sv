// Raw-record capture
module capture_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // flux words of all partitions on their way to the port register
  input  logic [127:0] flux_tdata,
  input  logic [27:0]  flux_tuser,
  input  logic [3:0]   flux_tvalid,

  // events taken by the merge, as {partition, lane, channel}
  input  logic         event_seen,
  input  logic [9:0]   event_source,

  // host access: register index in host_addr[1:0], or a memory word
  input  logic         host_req,
  input  logic         host_write,
  input  logic         host_memory,
  input  logic [8:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,

  // MBIST
  input  logic         mbist_running,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_port,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);
  // Cycles from a read issue to its data at rdata
  localparam int READ_LATENCY = 3;

  logic                    capture_clk;
  logic                    clock_enable;

  logic [9:0]              select;
  logic [9:0]              post;
  logic                    armed;
  logic                    triggered;
  logic                    done;
  logic [9:0]              pointer;
  logic [9:0]              remaining;

  logic                    bist_delay;
  logic                    mbist_start;

  logic [1:0]              select_partition;
  logic                    select_lane;
  logic [6:0]              select_channel;
  logic                    selected_valid;
  logic [15:0]             selected_word;
  logic                    sample_valid;
  logic [15:0]             sample_value;
  logic                    capture_write;

  logic                    host_start;
  logic                    register_access;
  logic                    host_read_issue;
  logic                    host_busy;
  logic                    read_half;
  logic [READ_LATENCY-1:0] read_pipe;

  logic                    arm_write;
  logic                    trigger_write;
  logic                    event_match;
  logic [31:0]             register_rdata;

  logic                    memory_request;
  logic                    memory_write;
  logic [7:0]              memory_addr;
  logic [15:0]             memory_sample;
  logic [3:0]              memory_lane_mask;
  logic [63:0]             memory_rdata;

  // Run the clock while armed, serving the host, or under MBIST
  // It also runs in reset, so that the checks behind the gate have a known history at their
  // first tick.
  assign clock_enable = !rst_n || armed || sample_valid || memory_request || read_pipe != '0 || host_req || host_ack || mbist_running || bist_enable || bist_delay;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Detect the MBIST start
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_delay <= 1'b0;
    end else begin
      bist_delay <= bist_enable;
    end
  end

  assign mbist_start = bist_enable && !bist_delay;

  // Select the captured channel's flux word
  assign select_partition = select[9:8];
  assign select_lane = select[7];
  assign select_channel = select[6:0];
  assign selected_valid = flux_tvalid[select_partition] && flux_tuser[7 * select_partition +: 7] == select_channel;
  assign selected_word = flux_tdata[{select_partition, select_lane, 4'd0} +: 16];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_value <= '0;
    end else begin
      sample_valid <= armed && selected_valid;
      sample_value <= selected_word;
    end
  end

  assign capture_write = sample_valid && armed;

  // Decode host accesses
  // A memory write is acknowledged at once and does nothing, because the window is read-only.
  assign host_start = host_req && !host_busy && !host_ack;
  assign register_access = host_start && (!host_memory || host_write);
  assign host_read_issue = host_start && host_memory && !host_write && !capture_write;
  assign arm_write = register_access && !host_memory && host_write && host_addr[1:0] == 2'd1 && host_wdata[0];
  assign trigger_write = register_access && !host_memory && host_write && host_addr[1:0] == 2'd1 && host_wdata[1];
  assign event_match = event_seen && event_source == select;

  // Write the configuration registers
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      post <= 10'd512;
    end else if (register_access && !host_memory && host_write) begin
      if (host_addr[1:0] == 2'd0) begin
        select <= host_wdata[9:0];
      end
      if (host_addr[1:0] == 2'd2) begin
        post <= host_wdata[9:0];
      end
    end
  end

  // Arm, trigger and count the samples after the trigger
  // A sample written in the cycle of the trigger counts before it.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      done <= 1'b0;
      pointer <= '0;
      remaining <= '0;
    end else if (mbist_start) begin
      armed <= 1'b0;
      triggered <= 1'b0;
      done <= 1'b0;
      pointer <= '0;
    end else begin
      if (capture_write) begin
        pointer <= pointer + 10'd1;
        if (triggered) begin
          remaining <= remaining - 10'd1;
          if (remaining == 10'd1) begin
            armed <= 1'b0;
            done <= 1'b1;
          end
        end
      end
      if (armed && !triggered && (event_match || trigger_write)) begin
        triggered <= 1'b1;
        remaining <= post;
        if (post == 10'd0) begin
          armed <= 1'b0;
          done <= 1'b1;
        end
      end
      if (arm_write) begin
        armed <= 1'b1;
        triggered <= 1'b0;
        done <= 1'b0;
        pointer <= '0;
        if (trigger_write) begin
          triggered <= 1'b1;
          remaining <= post;
          if (post == 10'd0) begin
            armed <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Issue memory accesses, capture writes first
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
      memory_addr <= '0;
      memory_sample <= '0;
      memory_lane_mask <= '0;
      read_half <= 1'b0;
    end else if (capture_write) begin
      memory_request <= 1'b1;
      memory_write <= 1'b1;
      memory_addr <= pointer[9:2];
      memory_sample <= sample_value;
      memory_lane_mask <= 4'b0001 << pointer[1:0];
    end else if (host_read_issue) begin
      memory_request <= 1'b1;
      memory_write <= 1'b0;
      memory_addr <= host_addr[8:1];
      read_half <= host_addr[0];
    end else begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
    end
  end

  sram_1p_256x64 u_memory (
    .clk         (capture_clk),
    .rst_n       (rst_n),
    .req         (memory_request),
    .write       (memory_write),
    .addr        (memory_addr),
    .wdata       ({4{memory_sample}}),
    .wmask       ({{16{memory_lane_mask[3]}}, {16{memory_lane_mask[2]}}, {16{memory_lane_mask[1]}}, {16{memory_lane_mask[0]}}}),
    .rdata       (memory_rdata),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // Read the registers
  always_comb begin
    case (host_addr[1:0])
      2'd0: register_rdata = {22'd0, select};
      2'd2: register_rdata = {22'd0, post};
      2'd3: register_rdata = {6'd0, pointer, 13'd0, done, triggered, armed};
      default: register_rdata = '0;
    endcase
  end

  // Answer the host
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      host_busy <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], host_read_issue};
      host_ack <= 1'b0;
      if (host_read_issue) begin
        host_busy <= 1'b1;
      end
      if (register_access) begin
        host_ack <= 1'b1;
        host_rdata <= (host_memory || host_write) ? 32'd0 : register_rdata;
      end
      if (read_pipe[READ_LATENCY-1]) begin
        host_busy <= 1'b0;
        host_ack <= 1'b1;
        host_rdata <= read_half ? memory_rdata[63:32] : memory_rdata[31:0];
      end
    end
  end
endmodule
