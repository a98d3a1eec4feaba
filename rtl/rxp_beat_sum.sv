// Sums every beat of a frame as 16-bit words in ones' complement, and counts
// its bytes. The first stage masks the bytes by tkeep and compresses the 32
// words to four, the second adds them and the running sum as a carry-save
// pair, and the third folds the pair with one end-around-carry adder after
// the last beat. Every carry out of bit 15 wraps to bit 0, which keeps the
// carry-save vectors at 16 bits.
module rxp_beat_sum
  import rxp_pkg::*;
(
  input  logic       clk,
  input  logic       clk_data,
  input  logic       reset,

  input  logic       beat_valid,
  input  beat_t      beat,

  output logic       frame_sum_valid,
  output frame_sum_t frame_sum,
  output logic       busy
);

  localparam int WORDS = BEAT_BYTES / 2;
  localparam logic [LENGTH_BITS-1:0] LENGTH_MAX = '1;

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

  function automatic logic [1:0][15:0] compress4(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c,
    input logic [15:0] d
  );
    logic [1:0][15:0] partial;
    partial = compress3(a, b, c);
    compress4 = compress3(partial[0], partial[1], d);
  endfunction

  function automatic logic [15:0] fold(
    input logic [15:0] a,
    input logic [15:0] b
  );
    logic [16:0] plain;
    logic [15:0] plus_one;
    plain = {1'b0, a} + {1'b0, b};
    plus_one = a + b + 16'd1;
    fold = plain[16] ? plus_one : plain[15:0];
  endfunction

  // tkeep is a run of ones from bit 0, so the byte count is one more than
  // the index of its highest one, which is quicker to find than a count.
  function automatic logic [6:0] count_bytes(input logic [BEAT_BYTES-1:0] keep);
    count_bytes = '0;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (keep[k]) begin
        count_bytes = 7'(k + 1);
      end
    end
  endfunction

  // Stage 1: mask and compress
  logic [WORDS-1:0][15:0]   words;
  logic [WORDS/2-1:0][15:0] level1;
  logic [WORDS/4-1:0][15:0] level2;
  logic [WORDS/8-1:0][15:0] level3;

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      words[j][15:8] = beat.data[16*j +: 8] & {8{beat.keep[2*j]}};
      words[j][7:0] = beat.data[16*j+8 +: 8] & {8{beat.keep[2*j+1]}};
    end
    for (int j = 0; j < WORDS/4; j++) begin
      {level1[2*j+1], level1[2*j]} = compress4(words[4*j], words[4*j+1], words[4*j+2], words[4*j+3]);
    end
    for (int j = 0; j < WORDS/8; j++) begin
      {level2[2*j+1], level2[2*j]} = compress4(level1[4*j], level1[4*j+1], level1[4*j+2], level1[4*j+3]);
    end
    for (int j = 0; j < WORDS/16; j++) begin
      {level3[2*j+1], level3[2*j]} = compress4(level2[4*j], level2[4*j+1], level2[4*j+2], level2[4*j+3]);
    end
  end

  logic                     s1_valid;
  logic [WORDS/8-1:0][15:0] s1_words;
  logic [6:0]               s1_bytes;
  logic                     s1_first;
  logic                     s1_last;
  logic                     s1_err;

  always_ff @(posedge clk_data) begin
    s1_words <= level3;
    s1_bytes <= count_bytes(beat.keep);
    s1_first <= beat.first;
    s1_last <= beat.last;
    s1_err <= beat.err;
  end

  // Stage 2: running sum, length and error of the frame
  logic [1:0][15:0]       running;
  logic [1:0][15:0]       beat_pair;
  logic [1:0][15:0]       running_next;
  logic [14:0]            length_next;
  logic [LENGTH_BITS-1:0] length;
  logic                   oversize;
  logic                   mac_error;
  logic                   sum_done;

  always_comb begin
    beat_pair = compress4(s1_words[0], s1_words[1], s1_words[2], s1_words[3]);
    running_next = compress4(beat_pair[0], beat_pair[1], running[0] & {16{!s1_first}}, running[1] & {16{!s1_first}});
    length_next = {1'b0, length & {LENGTH_BITS{!s1_first}}} + 15'(s1_bytes);
  end

  always_ff @(posedge clk_data) begin
    if (s1_valid) begin
      running <= running_next;
      length <= length_next[LENGTH_BITS] ? LENGTH_MAX : length_next[LENGTH_BITS-1:0];
      oversize <= length_next[LENGTH_BITS];
      mac_error <= s1_err || (mac_error && !s1_first);
    end
  end

  // Stage 3: fold
  always_ff @(posedge clk_data) begin
    frame_sum.sum <= fold(running[0], running[1]);
    frame_sum.length <= length;
    frame_sum.oversize <= oversize;
    frame_sum.mac_error <= mac_error;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      sum_done <= 1'b0;
      frame_sum_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
      sum_done <= s1_valid && s1_last;
      frame_sum_valid <= sum_done;
    end
  end

  assign busy = beat_valid || s1_valid || sum_done || frame_sum_valid;

endmodule
