// Beat control delay line
module beat_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // clears every valid bit in flight
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);
  logic [STAGES-1:0] valid_pipe;
  logic [WIDTH-1:0]  data_pipe [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int s = 0; s < STAGES; s++) begin
        data_pipe[s] <= '0;
      end
    end else begin
      valid_pipe[0] <= in_valid & ~flush;
      data_pipe[0]  <= in_data;
      for (int s = 1; s < STAGES; s++) begin
        valid_pipe[s] <= valid_pipe[s-1] & ~flush;
        data_pipe[s]  <= data_pipe[s-1];
      end
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_data  = data_pipe[STAGES-1];
endmodule
