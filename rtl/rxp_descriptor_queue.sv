// Holds one result stream of the descriptor unit until the other two streams
// have delivered the same frame. An item that arrives at an empty queue is
// offered as the head in its own cycle, and is stored only if it is not
// taken then. DEPTH must be a power of two.
module rxp_descriptor_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             clk_data,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             occupied
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic                        occupied_q;
  logic                        empty;
  logic                        store;
  logic                        advance;

  // The head select fans out to every bit, so emptiness has a register of its
  // own instead of a compare of the pointers.
  assign empty = !occupied_q;
  assign store = push && !(pop && empty);
  assign advance = pop && !empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      occupied_q <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
        occupied_q <= 1'b1;
      end
      if (advance) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (advance && !store) begin
        occupied_q <= read_pointer + 1'b1 != write_pointer;
      end
    end
  end

  always_ff @(posedge clk_data) begin
    if (store) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = push || !empty;
  assign head_data = empty ? push_data : entries[read_pointer];
  assign occupied = occupied_q;

  // The streams ahead of the descriptor unit cannot wait
  no_overflow: assert property (@(posedge clk) disable iff (reset) !(store && !advance && occupied_q && read_pointer == write_pointer));

endmodule
