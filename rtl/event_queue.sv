// Partition event queue
module event_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // flush at an MBIST start, counted as dropped
  input  logic        flush,

  input  logic        in_valid,
  input  logic [63:0] in_event,

  output logic [63:0] out_event,
  output logic        out_valid,
  input  logic        out_ready,

  // events lost at a full queue or a flush
  output logic        dropped
);

  // The output register holds one of the DEPTH events, the ring the others
  localparam int RING          = DEPTH - 1;
  localparam int POINTER_WIDTH = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int PENDING_WIDTH = $clog2(DEPTH + 1) + 1;
  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(RING - 1);
  localparam logic [PENDING_WIDTH:0]   PENDING_MAX  = {1'b0, {PENDING_WIDTH{1'b1}}};

  logic [63:0] ring [RING];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   ring_count;
  logic [PENDING_WIDTH-1:0] drop_pending;

  logic ring_empty;
  logic output_free;
  logic [COUNT_WIDTH:0] held;
  logic accept;
  logic drop_full;
  logic bypass;
  logic push;
  logic pop;
  logic [PENDING_WIDTH:0] drop_new;
  logic [PENDING_WIDTH:0] drop_total;

  // Count what stays after this cycle's departure
  assign ring_empty  = (ring_count == '0);
  assign output_free = !out_valid || out_ready;
  assign held        = (COUNT_WIDTH + 1)'(ring_count) + (COUNT_WIDTH + 1)'(out_valid && !out_ready);
  assign accept      = in_valid && !flush && (held < (COUNT_WIDTH + 1)'(DEPTH));
  assign drop_full   = in_valid && !flush && !accept;
  assign bypass      = accept && output_free && ring_empty;
  assign push        = accept && !bypass;
  assign pop         = output_free && !ring_empty && !flush;

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_event <= 64'd0;
    end else if (output_free) begin
      if (pop) begin
        out_valid <= 1'b1;
        out_event <= ring[read_pointer];
      end else if (bypass) begin
        out_valid <= 1'b1;
        out_event <= in_event;
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // Move the ring pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      ring_count    <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;
      end
      ring_count <= ring_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ring[write_pointer] <= in_event;
    end
  end

  // Pulse dropped once a cycle for every lost event. A flush can lose up to
  // DEPTH events at once, so the pulses are spread over the next cycles.
  always_comb begin
    if (flush) begin
      drop_new = (PENDING_WIDTH + 1)'(ring_count) + (PENDING_WIDTH + 1)'(in_valid);
    end else begin
      drop_new = (PENDING_WIDTH + 1)'(drop_full);
    end
  end

  assign drop_total = {1'b0, drop_pending} + drop_new - (PENDING_WIDTH + 1)'(dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= '0;
    end else if (drop_total > PENDING_MAX) begin
      drop_pending <= {PENDING_WIDTH{1'b1}};
    end else begin
      drop_pending <= drop_total[PENDING_WIDTH-1:0];
    end
  end

  assign dropped = (drop_pending != '0);

endmodule
