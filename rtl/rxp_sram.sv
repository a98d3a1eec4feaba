// One table SRAM behind its own input registers
module rxp_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  // Every macro input comes straight from a flop placed beside it, because the
  // macro needs about 50 ps of hold on its pins.
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

endmodule
