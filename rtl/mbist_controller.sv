// MBIST controller
module mbist_controller #(
  parameter int MACROS       = 30,
  parameter int DRAIN_CYCLES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // one-cycle start request, from the pin or a register write
  input  logic              start,
  output logic              running,
  output logic              done,
  output logic              fail,

  // sticky results of the collars
  input  logic [MACROS-1:0] macro_fail,

  // broadcast to every collar
  output logic              bist_enable,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_port,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_clear
);
  localparam int SETTLE_CYCLES  = 3;
  localparam int RELEASE_CYCLES = 3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN,
    RELEASE
  } state_t;

  logic       start_request;
  logic       gated_clk;
  state_t     state;
  logic [7:0] wait_count;
  logic [2:0] element;
  logic       phase;

  logic       single_operation;
  logic       descending;
  logic       element_end;
  logic       address_end;
  logic       last_operation;
  logic       hold_address;
  logic [2:0] next_element;
  logic       next_phase;
  logic       next_port;
  logic [7:0] next_address;

  // Catch the start pulse on the free clock, so that it opens the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= start;
    end
  end

  // Stop the controller clock while idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start_request | running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Step through March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign address_end      = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign element_end      = address_end & (single_operation | phase);
  assign last_operation   = element_end & (element == 3'd5) & bist_port;

  // Keep the address where the direction turns, since the next element starts there
  assign hold_address = element_end & ((element == 3'd2) | (element == 3'd4));

  always_comb begin
    next_element = element;
    next_port    = bist_port;
    if (element_end) begin
      if (element == 3'd5) begin
        next_element = 3'd0;
        next_port    = 1'b1;
      end else begin
        next_element = element + 3'd1;
      end
    end
  end

  assign next_phase = ~single_operation & ~phase;

  always_comb begin
    if (next_phase | hold_address) begin
      next_address = bist_addr;
    end else if (descending) begin
      next_address = bist_addr - 8'd1;
    end else begin
      next_address = bist_addr + 8'd1;
    end
  end

  // Run the sequence on the gated clock
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= 8'd0;
      running     <= 1'b0;
      done        <= 1'b0;
      fail        <= 1'b0;
      bist_enable <= 1'b0;
      bist_clear  <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_port   <= 1'b0;
      bist_addr   <= 8'd0;
      bist_data   <= 1'b0;
      element     <= 3'd0;
      phase       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_request) begin
            state       <= SETTLE;
            wait_count  <= 8'(SETTLE_CYCLES - 1);
            running     <= 1'b1;
            done        <= 1'b0;
            fail        <= 1'b0;
            bist_enable <= 1'b1;
            bist_clear  <= 1'b1;
          end
        end

        // Hold the clear through the settle cycles, so that a collar whose clock wakes late still sees it
        SETTLE: begin
          if (wait_count == 8'd0) begin
            state      <= MARCH;
            bist_clear <= 1'b0;
            bist_men   <= 1'b1;
            bist_wen   <= 1'b1;
            bist_port  <= 1'b0;
            bist_addr  <= 8'd0;
            bist_data  <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
          end else begin
            wait_count <= wait_count - 8'd1;
          end
        end

        // Issue one operation a cycle, port A of every macro first
        MARCH: begin
          if (last_operation) begin
            state      <= DRAIN;
            wait_count <= 8'(DRAIN_CYCLES - 1);
            bist_men   <= 1'b0;
          end else begin
            element   <= next_element;
            phase     <= next_phase;
            bist_port <= next_port;
            bist_addr <= next_address;
            bist_wen  <= (next_element == 3'd0) | next_phase;
            bist_data <= ((next_element == 3'd2) | (next_element == 3'd4)) ^ next_phase;
          end
        end

        // Wait for the last compare and the flags to come back
        DRAIN: begin
          if (wait_count == 8'd0) begin
            state       <= RELEASE;
            wait_count  <= 8'(RELEASE_CYCLES - 1);
            bist_enable <= 1'b0;
          end else begin
            wait_count <= wait_count - 8'd1;
          end
        end

        // Let the collars leave BIST mode before done
        RELEASE: begin
          if (wait_count == 8'd0) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
            fail    <= |macro_fail;
          end else begin
            wait_count <= wait_count - 8'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end
endmodule
