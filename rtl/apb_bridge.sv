// APB slave and request side of the handshake
module apb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // synchronized core reset, seen through a synchronizer here
  input  logic        core_reset_n,

  // APB pins
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake to the core side, held while request is high
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);
  typedef enum logic [1:0] {
    IDLE,
    ARMING,
    WAITING
  } state_t;

  localparam logic [31:0] ID_VALUE = 32'h464C5801;

  logic        psel_pin;
  logic        penable_pin;
  logic        pwrite_pin;
  logic [15:2] paddr_pin;
  logic [31:0] pwdata_pin;

  state_t      state;
  logic        answered;
  logic        start;
  logic        local_access;
  logic [31:0] scratch;
  logic        acknowledge_synchronized;
  logic        core_ready;

  // Register the APB inputs at their pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_pin <= 1'b0;
      penable_pin <= 1'b0;
      pwrite_pin <= 1'b0;
      paddr_pin <= '0;
      pwdata_pin <= '0;
    end else begin
      psel_pin <= apb_psel;
      penable_pin <= apb_penable;
      pwrite_pin <= apb_pwrite;
      paddr_pin <= apb_paddr[15:2];
      pwdata_pin <= apb_pwdata;
    end
  end

  // Synchronize the acknowledge
  // It resets to 1, so after presetn no request is raised before the core side is seen idle.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synchronized)
  );

  // Synchronize the core reset
  // It resets to 1, so a transfer just after presetn waits for the true state instead of failing.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // Start a transfer at its setup phase
  // An access phase not yet answered also starts one, for a setup phase lost to the reset
  // synchronizer. The pin registers go on showing an answered access phase for two cycles.
  assign start = state == IDLE && psel_pin && !(penable_pin && (answered || apb_pready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else if (apb_pready) begin
      answered <= 1'b1;
    end else if (!psel_pin || !penable_pin) begin
      answered <= 1'b0;
    end
  end

  assign local_access = paddr_pin[15:3] == 13'd0;

  // Hold the request fields
  // These flops have no reset, so presetn leaves them stable for a core side still sampling them.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= pwrite_pin;
      request_addr <= paddr_pin[15:2];
      request_wdata <= pwdata_pin;
    end
  end

  // Answer locally, at once on a core reset, or after the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      scratch <= '0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start && local_access) begin
            if (pwrite_pin && paddr_pin[2]) begin
              scratch <= pwdata_pin;
            end
            apb_prdata <= pwrite_pin ? 32'd0 : (paddr_pin[2] ? scratch : ID_VALUE);
            apb_pready <= 1'b1;
          end else if (start && !core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= ARMING;
          end
        end

        ARMING: begin
          if (!core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (!acknowledge_synchronized) begin
            request <= 1'b1;
            state <= WAITING;
          end
        end

        WAITING: begin
          if (acknowledge_synchronized) begin
            apb_prdata <= response_rdata;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            request <= 1'b0;
            state <= IDLE;
          end else if (!core_ready) begin
            apb_prdata <= '0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end
endmodule
