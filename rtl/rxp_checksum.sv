// Finishes the L4 checksum of one layer from the frame sum: frame sum minus
// the prefix ahead of the L4 header, minus the padding after the datagram,
// plus the pseudo-header, in ones' complement. The first stage reduces three
// terms to a carry-save pair, and the second adds the padding term and tests
// the pair for zero. The result is valid two cycles after check_valid.
module rxp_checksum (
  input  logic        clk,
  input  logic        clk_data,
  input  logic        reset,

  input  logic        check_valid,
  input  logic [15:0] frame_sum,
  input  logic [15:0] prefix,
  input  logic [15:0] pseudo,
  input  logic [15:0] padding,
  input  logic        use_padding,

  output logic        result_valid,
  output logic        good,
  output logic        busy
);

  function automatic logic [1:0][15:0] compress3(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    compress3[0] = a ^ b ^ c;
    compress3[1] = {carry[14:0], carry[15]};
  endfunction

  // The folded sum of a and b is 0x0000 or 0xFFFF exactly when a + b is 0,
  // 0xFFFF or 0x1FFFE, so we test for those instead of adding.
  function automatic logic is_zero(
    input logic [15:0] a,
    input logic [15:0] b
  );
    is_zero = ((a ^ b) == 16'hFFFF) || ((a | b) == 16'h0000) || ((a & b) == 16'hFFFF);
  endfunction

  logic             stage1_valid;
  logic [1:0][15:0] pair;
  logic [15:0]      padding_q;
  logic             use_padding_q;
  logic [1:0][15:0] total;

  // Subtraction is addition of the complement
  always_ff @(posedge clk_data) begin
    pair <= compress3(frame_sum, ~prefix, pseudo);
    padding_q <= padding;
    use_padding_q <= use_padding;
  end

  assign total = compress3(pair[0], pair[1], ~(padding_q & {16{use_padding_q}}));

  always_ff @(posedge clk_data) begin
    good <= is_zero(total[0], total[1]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= check_valid;
      result_valid <= stage1_valid;
    end
  end

  assign busy = check_valid || stage1_valid || result_valid;

endmodule
