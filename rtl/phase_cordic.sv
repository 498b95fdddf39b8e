// Sample phase CORDIC
module phase_cordic (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // atan2(Q, I) ten cycles later, 2^-16 turn
  output logic [15:0] phase
);
  localparam int N = 16;
  localparam int W = N + 4;

  typedef struct packed {
    logic signed [W-1:0] x;
    logic signed [W-1:0] y;
  } vector_t;

  function automatic logic [19:0] angle(input int i);
    case (i)
      0:       angle = 20'd131072;
      1:       angle = 20'd77376;
      2:       angle = 20'd40884;
      3:       angle = 20'd20753;
      4:       angle = 20'd10417;
      5:       angle = 20'd5213;
      6:       angle = 20'd2607;
      7:       angle = 20'd1304;
      8:       angle = 20'd652;
      9:       angle = 20'd326;
      10:      angle = 20'd163;
      11:      angle = 20'd81;
      12:      angle = 20'd41;
      13:      angle = 20'd20;
      14:      angle = 20'd10;
      default: angle = 20'd5;
    endcase
  endfunction

  // Rotate towards y = 0; positive is the direction of a y at or above 0
  function automatic vector_t rotate(input vector_t v, input logic positive, input int i);
    vector_t r;
    if (positive) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
    end
    return r;
  endfunction

  // Bit 0 of the angle after the first iterations, which no direction changes
  function automatic logic angle_parity(input int iterations);
    logic        parity;
    logic [19:0] value;
    parity = 1'b0;
    for (int i = 0; i < iterations; i++) begin
      value  = angle(i);
      parity = parity ^ value[0];
    end
    return parity;
  endfunction

  // Angle of two iterations from their directions
  function automatic logic [19:0] pair_angle(input logic [1:0] positive, input int i);
    logic [19:0] first;
    logic [19:0] second;
    first  = positive[1] ? angle(i) : -angle(i);
    second = positive[0] ? angle(i + 1) : -angle(i + 1);
    return first + second;
  endfunction

  logic [N-1:0]        x_in;
  logic [N-1:0]        y_in;

  logic signed [N:0]   x_abs;
  logic signed [N:0]   y_turned;
  logic                start_turned;

  // pre-rotated vector, without its two zero bits and the sign of x
  logic [N-1:0]        x_start;
  logic signed [N:0]   y_start;
  vector_t             vector_start;

  // after iterations 0 and 1 every value is even, so bit 0 is not stored
  logic signed [W-1:1] x_first;
  logic signed [W-1:1] y_first;
  vector_t             vector_first;

  vector_t             stage [2:7];
  vector_t             half [1:8];
  vector_t             stage_next [1:7];

  // copy of the sign of each stage's y, which steers its first iteration
  logic                positive [8];
  logic [1:0]          direction [1:8];
  logic [1:0]          turned;
  logic [2:0]          first_angle;
  logic [19:1]         z [3:8];
  logic [19:0]         z_previous [4:8];
  logic [19:0]         z_next [3:8];
  logic [19:0]         z_rounded;

  assign x_in = in_i;
  assign y_in = in_q;

  // Turn the left half plane by half a turn
  always_comb begin
    if (x_in[N-1]) begin
      x_abs        = -$signed({x_in[N-1], x_in});
      y_turned     = -$signed({y_in[N-1], y_in});
      start_turned = 1'b1;
    end else begin
      x_abs        = $signed({x_in[N-1], x_in});
      y_turned     = $signed({y_in[N-1], y_in});
      start_turned = 1'b0;
    end
  end

  // Scale the start by 4 into W bits
  assign vector_start.x = {2'b00, x_start, 2'b00};
  assign vector_start.y = {{(W-N-3){y_start[N]}}, y_start, 2'b00};

  assign vector_first.x = {x_first, 1'b0};
  assign vector_first.y = {y_first, 1'b0};

  // Run two iterations a stage
  always_comb begin
    half[1] = rotate(vector_start, positive[0], 0);
    half[2] = rotate(vector_first, positive[1], 2);
    for (int s = 3; s <= 8; s++) begin
      half[s] = rotate(stage[s-1], positive[s-1], 2*s-2);
    end
    for (int s = 1; s <= 7; s++) begin
      stage_next[s] = rotate(half[s], ~half[s].y[W-1], 2*s-1);
    end
  end

  // Sum the angles one stage behind the vector, so that no angle adder
  // waits for the second direction of a stage
  always_comb begin
    z_next[3] = {first_angle[2], 19'd0} + pair_angle(first_angle[1:0], 0) + pair_angle(direction[2], 2);
    for (int s = 4; s <= 8; s++) begin
      z_previous[s] = {z[s-1], angle_parity(2*s-4)};
      z_next[s]     = z_previous[s] + pair_angle(direction[s-1], 2*s-4);
    end
  end

  assign z_rounded = {z[8], angle_parity(14)} + pair_angle(direction[8], 14) + 20'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_start     <= '0;
      y_start     <= '0;
      x_first     <= '0;
      y_first     <= '0;
      for (int s = 2; s <= 7; s++) begin
        stage[s] <= '0;
      end
      for (int s = 0; s <= 7; s++) begin
        positive[s] <= 1'b0;
      end
      for (int s = 1; s <= 8; s++) begin
        direction[s] <= '0;
      end
      for (int s = 3; s <= 8; s++) begin
        z[s] <= '0;
      end
      turned      <= '0;
      first_angle <= '0;
      phase       <= '0;
    end else begin
      x_start     <= x_abs[N-1:0];
      y_start     <= y_turned;
      positive[0] <= ~y_turned[N];
      turned      <= {turned[0], start_turned};
      x_first     <= stage_next[1].x[W-1:1];
      y_first     <= stage_next[1].y[W-1:1];
      for (int s = 2; s <= 7; s++) begin
        stage[s] <= stage_next[s];
      end
      for (int s = 1; s <= 7; s++) begin
        positive[s] <= ~stage_next[s].y[W-1];
      end
      for (int s = 1; s <= 8; s++) begin
        direction[s] <= {positive[s-1], ~half[s].y[W-1]};
      end
      first_angle <= {turned[1], direction[1]};
      for (int s = 3; s <= 8; s++) begin
        z[s] <= z_next[s][19:1];
      end
      phase <= z_rounded[19:4];
    end
  end
endmodule
