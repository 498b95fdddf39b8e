// Event output register
module event_output (
  input  logic        clk,
  input  logic        rst_n,

  // head of the event queue
  input  logic [63:0] queue_event,
  input  logic        queue_valid,
  output logic        queue_ready,

  // partition pins
  output logic [63:0] event_tdata,
  output logic        event_tvalid,
  input  logic        event_tready
);
  logic ready_q;
  logic shown;
  logic taken;

  // A take seen through the pin register belongs to the event shown one cycle
  // earlier. The pins still show that event in the cycle after the take, so
  // the merge must not take from this partition in two consecutive cycles.
  assign taken       = ready_q & shown;
  assign queue_ready = ~event_tvalid | taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      shown        <= 1'b0;
      event_tvalid <= 1'b0;
      event_tdata  <= '0;
    end else begin
      ready_q <= event_tready;
      shown   <= event_tvalid & ~taken;
      if (queue_ready) begin
        event_tvalid <= queue_valid;
        if (queue_valid) begin
          event_tdata <= queue_event;
        end
      end
    end
  end
endmodule
