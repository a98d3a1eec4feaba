// Header window capture
//
// Each beat of a frame is written straight into its slice of the window register, and
// window_valid is raised for one cycle after the beat that fills the window or ends the frame.
// The first beat of a frame clears every slice above its own, so the bytes past the end of a
// short frame read as zero. A beat counter on the always-on clock picks the slice and parks at
// WINDOW_BEATS once the window has closed, until the next first beat.
module rxp_capture
  import rxp_pkg::*;
(
  input  logic    clk,
  input  logic    clk_data,
  input  logic    reset,

  input  logic    beat_valid,
  input  beat_t   beat,

  output logic    window_valid,
  output window_t window,
  output logic    busy
);

  localparam int COUNT_BITS = $clog2(WINDOW_BEATS + 1);
  localparam int LAST_SLICE_BYTES = HDR_BYTES - BEAT_BYTES * (WINDOW_BEATS - 1);

  // Beat position in the frame
  logic [COUNT_BITS-1:0] beat_count;
  logic [COUNT_BITS-1:0] beat_index;
  logic                  capturing;
  logic                  closing;

  assign beat_index = beat.first ? '0 : beat_count;
  assign capturing = beat_valid && beat_index < COUNT_BITS'(WINDOW_BEATS);
  assign closing = capturing && (beat.last || beat_index == COUNT_BITS'(WINDOW_BEATS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= COUNT_BITS'(WINDOW_BEATS);
    end else if (capturing) begin
      beat_count <= closing ? COUNT_BITS'(WINDOW_BEATS) : beat_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= closing;
    end
  end

  // Valid bytes of the beat. Because tkeep is a run of ones from bit 0, the count is the
  // place where the run ends, and no adder is needed.
  logic [6:0] keep_count;

  always_comb begin
    keep_count = {beat.keep[BEAT_BYTES-1], 6'd0};
    for (int position = 0; position < BEAT_BYTES - 1; position++) begin
      keep_count[5:0] |= {6{beat.keep[position] && !beat.keep[position+1]}} & 6'(position + 1);
    end
  end

  // Window length
  logic [8:0] frame_bytes;
  logic       fits;

  assign frame_bytes = {beat_index, 6'd0} + 9'(keep_count);
  assign fits = frame_bytes <= 9'(HDR_BYTES);

  always_ff @(posedge clk_data) begin
    window.bytes <= fits ? OFFSET_BITS'(frame_bytes) : OFFSET_BITS'(HDR_BYTES);
    window.frame_end <= beat.last && fits;
  end

  // Window slices
  logic [BEAT_BYTES*8-1:0] keep_mask;

  always_comb begin
    for (int position = 0; position < BEAT_BYTES; position++) begin
      keep_mask[8*position+:8] = {8{beat.keep[position]}};
    end
  end

  for (genvar slice = 0; slice < WINDOW_BEATS; slice++) begin : g_slice
    localparam int BYTES = (slice == WINDOW_BEATS - 1) ? LAST_SLICE_BYTES : BEAT_BYTES;

    logic load;

    assign load = capturing && beat_index == COUNT_BITS'(slice);

    if (slice == 0) begin : g_first
      always_ff @(posedge clk_data) begin
        if (load) begin
          window.data[BYTES*8-1:0] <= beat.data[BYTES*8-1:0] & keep_mask[BYTES*8-1:0];
        end
      end
    end else begin : g_later
      logic clear;

      assign clear = capturing && beat.first;

      always_ff @(posedge clk_data) begin
        if (load) begin
          window.data[slice*BEAT_BYTES*8+:BYTES*8] <= beat.data[BYTES*8-1:0] & keep_mask[BYTES*8-1:0];
        end else if (clear) begin
          window.data[slice*BEAT_BYTES*8+:BYTES*8] <= '0;
        end
      end
    end
  end

  // MAC errors are the beat sum's
  logic unused_error;

  assign unused_error = beat.err;

  assign busy = beat_valid || window_valid;

endmodule
