// Event FIFO and east output
module event_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // whole events from the merge
  input  logic        push,
  input  logic [63:0] beat_0,
  input  logic [63:0] beat_1,
  output logic        room,

  // events discarded at an MBIST start
  output logic        flush,
  output logic [7:0]  flush_events,

  // east event pins
  output logic [63:0] event_tdata,
  output logic        event_tvalid,
  output logic        event_tlast,
  input  logic        event_tready,

  // MBIST
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);
  // Cycles from a read issue to its data at rdata
  localparam int READ_LATENCY = 3;

  logic                    bist_delay_1;
  logic                    bist_delay_2;
  logic                    bist_busy;

  logic                    write_slot;
  logic [8:0]              write_pointer;
  logic [8:0]              read_pointer;
  logic [8:0]              occupancy;
  logic                    write_issue;
  logic                    read_issue;

  logic [1:0]              input_count;
  logic [63:0]             input_beat_0;
  logic [63:0]             input_beat_1;
  logic                    input_free;

  logic                    memory_request;
  logic                    memory_write;
  logic [7:0]              memory_addr;
  logic [63:0]             memory_wdata;
  logic [63:0]             memory_rdata;

  logic [READ_LATENCY-1:0] read_pipe;
  logic [1:0]              reads_in_flight;
  logic                    read_arrival;

  logic [3:0][63:0]        stage_beat;
  logic [1:0]              stage_write_index;
  logic                    stage_read_event;
  logic [2:0]              staged_count;

  logic [63:0]             output_next;
  logic                    output_take;
  logic                    output_load;

  logic [7:0]              held_events;
  logic                    push_delay;

  // Track the MBIST window
  // Functional accesses stay off until two cycles after bist_enable falls, because the collar
  // ignores the port around both edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_delay_1 <= 1'b0;
      bist_delay_2 <= 1'b0;
    end else begin
      bist_delay_1 <= bist_enable;
      bist_delay_2 <= bist_delay_1;
    end
  end

  assign flush = bist_enable && !bist_delay_1;
  assign bist_busy = bist_enable || bist_delay_1 || bist_delay_2;
  assign flush_events = held_events + 8'(push_delay);

  // Alternate write and read slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b1;
    end else begin
      write_slot <= !write_slot;
    end
  end

  assign occupancy = write_pointer - read_pointer;

  // Count reads still on their way
  always_comb begin
    reads_in_flight = '0;
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      reads_in_flight = reads_in_flight + 2'(read_pipe[stage]);
    end
  end

  assign write_issue = write_slot && input_count != 2'd0 && !bist_busy;
  assign read_issue = !write_slot && occupancy != 9'd0 && !bist_busy && ({1'b0, staged_count} + {2'd0, reads_in_flight}) < 4'd4;

  // Accept an event when the input buffer empties and the memory has room for both beats
  assign input_free = input_count == 2'd0 || (input_count == 2'd1 && write_issue);
  assign room = !bist_busy && input_free && ({1'b0, occupancy} + {8'd0, input_count}) <= 10'd254;

  // Hold the pushed event until both beats are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      input_beat_0 <= '0;
      input_beat_1 <= '0;
    end else if (flush) begin
      input_count <= '0;
    end else if (push) begin
      input_count <= 2'd2;
      input_beat_0 <= beat_0;
      input_beat_1 <= beat_1;
    end else if (write_issue) begin
      input_count <= input_count - 2'd1;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_issue) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Register the memory request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_request <= 1'b0;
      memory_write <= 1'b0;
      memory_addr <= '0;
      memory_wdata <= '0;
    end else begin
      memory_request <= (write_issue || read_issue) && !flush;
      memory_write <= write_issue && !flush;
      if (write_issue) begin
        memory_addr <= write_pointer[7:0];
        memory_wdata <= input_count[1] ? input_beat_0 : input_beat_1;
      end else if (read_issue) begin
        memory_addr <= read_pointer[7:0];
      end
    end
  end

  sram_1p_256x64 u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (memory_request),
    .write       (memory_write),
    .addr        (memory_addr),
    .wdata       (memory_wdata),
    .wmask       ({64{1'b1}}),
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

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else if (flush) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_issue};
    end
  end

  assign read_arrival = read_pipe[READ_LATENCY-1];

  // Stage read beats, two events at most
  // A new event loads only into empty output flops, so event_tready drives no more than the
  // pin flops. The output still moves two beats in three cycles, above the memory's rate.
  assign output_take = event_tvalid && event_tready;
  assign output_load = !event_tvalid && staged_count >= 3'd2 && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat <= '0;
      stage_write_index <= '0;
      stage_read_event <= 1'b0;
      staged_count <= '0;
    end else if (flush) begin
      stage_write_index <= '0;
      stage_read_event <= 1'b0;
      staged_count <= '0;
    end else begin
      if (read_arrival) begin
        stage_beat[stage_write_index] <= memory_rdata;
        stage_write_index <= stage_write_index + 2'd1;
      end
      if (output_load) begin
        stage_read_event <= !stage_read_event;
      end
      staged_count <= staged_count + 3'(read_arrival) - (output_load ? 3'd2 : 3'd0);
    end
  end

  // Drive the pins from flops holding a whole event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_tdata <= '0;
      event_tvalid <= 1'b0;
      event_tlast <= 1'b0;
      output_next <= '0;
    end else if (output_load) begin
      event_tdata <= stage_beat[{stage_read_event, 1'b0}];
      output_next <= stage_beat[{stage_read_event, 1'b1}];
      event_tvalid <= 1'b1;
      event_tlast <= 1'b0;
    end else if (output_take && !event_tlast) begin
      event_tdata <= output_next;
      event_tlast <= 1'b1;
    end else if (output_take) begin
      event_tvalid <= 1'b0;
      event_tlast <= 1'b0;
    end
  end

  // Count events held ahead of the output flops
  // Pushes count a cycle late to keep the room check out of the adder, and flush_events adds the
  // one still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_delay <= 1'b0;
      held_events <= '0;
    end else if (flush) begin
      push_delay <= 1'b0;
      held_events <= '0;
    end else begin
      push_delay <= push;
      held_events <= held_events + 8'(push_delay) - 8'(output_load);
    end
  end

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low at a clock edge: from a
  // random start the synchronized reset can read high before its first edge,
  // while the registers still hold their start values.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  // Check the flow rules
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> room);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) read_arrival |-> staged_count < 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) event_tvalid && !event_tready |=> event_tvalid && $stable(event_tdata) && $stable(event_tlast));
`endif
endmodule
