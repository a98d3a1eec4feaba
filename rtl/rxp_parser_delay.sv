// Data delay line of the parser pipeline
module rxp_parser_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk_data,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [STAGES-1:0][WIDTH-1:0] pipe;

  always_ff @(posedge clk_data) begin
    pipe[0] <= in;
    for (int stage = 1; stage < STAGES; stage++) begin
      pipe[stage] <= pipe[stage-1];
    end
  end

  assign out = pipe[STAGES-1];

endmodule
