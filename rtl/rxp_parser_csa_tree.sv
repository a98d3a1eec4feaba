// Carry-save reduction of ones' complement words
//
// One level of 3:2 compressors turns every group of three words into a sum and a carry word,
// and the carry out of bit 15 wraps into bit 0, so the words stay 16 bits wide and their ones'
// complement sum is unchanged. The module instantiates itself for the next level until at most
// OUTPUTS words are left; missing outputs are zero.
module rxp_parser_csa_tree #(
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][15:0]  words,
  output logic [OUTPUTS-1:0][15:0] vectors
);

  localparam int GROUPS = INPUTS / 3;
  localparam int NEXT = INPUTS - GROUPS;

  if (INPUTS <= OUTPUTS) begin : g_done
    assign vectors[INPUTS-1:0] = words;

    if (INPUTS < OUTPUTS) begin : g_pad
      assign vectors[OUTPUTS-1:INPUTS] = '0;
    end
  end else begin : g_level
    logic [NEXT-1:0][15:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;
      logic [15:0] carry;

      assign a = words[3*group];
      assign b = words[3*group+1];
      assign c = words[3*group+2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign reduced[2*group] = a ^ b ^ c;
      assign reduced[2*group+1] = {carry[14:0], carry[15]};
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_rest
      assign reduced[rest-GROUPS] = words[rest];
    end

    rxp_parser_csa_tree #(
      .INPUTS  (NEXT),
      .OUTPUTS (OUTPUTS)
    ) u_next (
      .words   (reduced),
      .vectors (vectors)
    );
  end

endmodule
