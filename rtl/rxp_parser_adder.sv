// End-around-carry adder for a carry-save pair
//
// We form a + b and a + b + 1 side by side and take the second when it carries out, which
// folds the carry back in without a second pass. The result 0xFFFF can come out as 0x0000;
// both mean zero in ones' complement.
module rxp_parser_adder (
  input  logic [1:0][15:0] vectors,
  output logic [15:0]      sum
);

  logic [15:0] plain;
  logic [16:0] plus_one;

  assign plain = vectors[0] + vectors[1];
  assign plus_one = {1'b0, vectors[0]} + {1'b0, vectors[1]} + 17'd1;
  assign sum = plus_one[16] ? plus_one[15:0] : plain;

endmodule
