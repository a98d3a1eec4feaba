// H3 hash of a lookup key for one way of the table
module rxp_hash #(
  parameter int WAY = 0
) (
  input  logic [47:0] key,
  output logic [9:0]  hash
);

  // Masks of the two ways, bit 0 first
  localparam logic [47:0] MASK [2][10] = '{
    '{
      48'h9ac6_99f2_4834,
      48'h0d36_a364_8a0f,
      48'h7517_d347_75b6,
      48'hc4b5_d56f_f13a,
      48'h0cf8_9ef6_cb00,
      48'h28e2_ad74_8e82,
      48'hf2ff_36b4_0d50,
      48'hc605_220c_6b23,
      48'h3914_9500_b772,
      48'h3575_e2a5_fa49
    },
    '{
      48'h4bb5_860a_96d0,
      48'hc5f5_6bd1_1404,
      48'h15dd_eb55_c3f6,
      48'hcc6e_3bca_97d2,
      48'hc52a_0b52_923c,
      48'h927f_34ca_be67,
      48'h1ff6_fbcb_a3d0,
      48'h1375_37c3_7aa4,
      48'h097f_3907_7f7a,
      48'h25ca_1b67_b60b
    }
  };

  for (genvar b = 0; b < 10; b++) begin : g_bit
    assign hash[b] = ^(key & MASK[WAY][b]);
  end

endmodule
