// Event merge and ramp period count
module event_merge (
  input  logic         clk,
  input  logic         rst_n,

  // ramp strobe pin and the registered sample beats
  input  logic         ramp_start,
  input  logic [3:0]   beat_tuser,
  input  logic [3:0]   beat_tvalid,
  output logic [47:0]  period_count,

  // partition queues, partition p in bits 64p+63 to 64p
  input  logic [255:0] partition_tdata,
  input  logic [3:0]   partition_tvalid,
  output logic [3:0]   partition_tready,

  // event FIFO
  input  logic         fifo_room,
  output logic         fifo_push,
  output logic [63:0]  fifo_beat_0,
  output logic [63:0]  fifo_beat_1,
  input  logic         fifo_flush,
  input  logic [7:0]   fifo_flush_events,

  // EVENT_DROP
  input  logic         drop_clear,
  output logic [15:0]  drop_count,

  // every taken event, for the capture trigger
  output logic         capture_event,
  output logic [9:0]   capture_event_source
);
  logic             ramp_pin;
  logic             ramp_previous;
  logic             ramp_rise;
  logic [3:0][11:0] period_part;
  logic [2:0]       period_part_full;
  logic [3:0]       period_carry;
  logic [3:0][47:0] period_base;

  logic [1:0]       holdoff;
  logic [1:0]       next_partition;
  logic             pick_valid;
  logic [1:0]       pick_partition;
  logic             grant_valid;
  logic [1:0]       grant_partition;

  logic             take_valid;
  logic [1:0]       take_partition;
  logic [63:0]      take_event;
  logic [47:0]      take_base;

  logic [3:0]       tag_offset;
  logic [47:0]      timestamp;
  logic             ready_valid;
  logic             drop_now;
  logic             drop_pending;
  logic [7:0]       flush_pending;
  logic [15:0]      drop_base;
  logic [16:0]      drop_sum;

  // Register the ramp strobe at its pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_pin <= 1'b0;
      ramp_previous <= 1'b0;
    end else begin
      ramp_pin <= ramp_start;
      ramp_previous <= ramp_pin;
    end
  end

  // Count the strobe's rising edges
  // The count is kept in four 12-bit parts. Rising edges are at least two cycles apart, so the
  // registered wrap flags of the lower parts are current at every edge, and no carry runs
  // through all 48 bits in one cycle.
  assign ramp_rise = ramp_pin && !ramp_previous;

  assign period_carry[0] = ramp_rise;
  assign period_carry[1] = ramp_rise && period_part_full[0];
  assign period_carry[2] = ramp_rise && &period_part_full[1:0];
  assign period_carry[3] = ramp_rise && &period_part_full[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_part <= '0;
      period_part_full <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (period_carry[part]) begin
          period_part[part] <= period_part[part] + 12'd1;
        end
      end
      for (int part = 0; part < 3; part++) begin
        period_part_full[part] <= period_part[part] == 12'hFFF;
      end
    end
  end

  assign period_count = period_part;

  // Latch the count at each partition's period start
  // The partition samples period_count[3:0] as sample_tag at the same edge, so tag and copy agree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_base <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (beat_tvalid[p] && beat_tuser[p]) begin
          period_base[p] <= period_count;
        end
      end
    end
  end

  // Pick the first valid queue from the round-robin pointer on
  always_comb begin
    pick_valid = 1'b0;
    pick_partition = next_partition;
    for (int offset = 3; offset >= 0; offset--) begin
      if (partition_tvalid[next_partition + 2'(offset)]) begin
        pick_valid = 1'b1;
        pick_partition = next_partition + 2'(offset);
      end
    end
  end

  // Grant one queue at most every four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      next_partition <= '0;
      grant_valid <= 1'b0;
      grant_partition <= '0;
      partition_tready <= '0;
    end else begin
      grant_valid <= 1'b0;
      partition_tready <= '0;
      if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end else if (pick_valid) begin
        holdoff <= 2'd3;
        next_partition <= pick_partition + 2'd1;
        grant_valid <= 1'b1;
        grant_partition <= pick_partition;
        partition_tready <= 4'b0001 << pick_partition;
      end
    end
  end

  // Take the granted event with its partition's period copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_partition <= '0;
      take_event <= '0;
      take_base <= '0;
    end else begin
      take_valid <= grant_valid;
      if (grant_valid) begin
        take_partition <= grant_partition;
        take_event <= partition_tdata[64 * grant_partition +: 64];
        take_base <= period_base[grant_partition];
      end
    end
  end

  // Extend the tag to the full period count
  assign tag_offset = take_event[47:44] - take_base[3:0];
  assign timestamp = take_base + {{44{tag_offset[3]}}, tag_offset};

  // Register the two beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
      fifo_beat_0 <= '0;
      fifo_beat_1 <= '0;
    end else begin
      ready_valid <= take_valid;
      if (take_valid) begin
        fifo_beat_0 <= {6'd0, take_partition, take_event[55], take_event[54:48], timestamp};
        fifo_beat_1 <= {16'd0, take_event[43:28], {4{take_event[27]}}, take_event[27:0]};
      end
    end
  end

  // Push whole events, drop those without room
  assign fifo_push = ready_valid && fifo_room;
  assign drop_now = ready_valid && !fifo_room;

  // Count drops and flushed events a cycle later, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      flush_pending <= '0;
    end else begin
      drop_pending <= drop_now;
      flush_pending <= fifo_flush ? fifo_flush_events : 8'd0;
    end
  end

  assign drop_base = drop_clear ? 16'd0 : drop_count;
  assign drop_sum = {1'b0, drop_base} + {16'd0, drop_pending} + {9'd0, flush_pending};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // Report every taken event to the capture trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_event <= 1'b0;
      capture_event_source <= '0;
    end else begin
      capture_event <= take_valid;
      capture_event_source <= {take_partition, take_event[55], take_event[54:48]};
    end
  end
endmodule
