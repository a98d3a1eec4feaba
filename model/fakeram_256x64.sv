// Simulation model of the ASAP7 fakeram_256x64 with plain writes
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // A write replaces the row, where the kit's model ORs into it, and the read
  // in the same cycle returns the old row. Without ce_in the output goes
  // unknown, so that a read the design never enabled shows in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
