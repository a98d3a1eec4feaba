// Descriptor FIFO in front of the desc_* port, with DEPTH places counting the
// output register on desc_data. desc_ready is not registered: it pops the
// store and loads the output register in the same cycle. A descriptor that
// arrives while DEPTH are held is refused, even if one leaves in that cycle.
// desc_ready reaches only the output register's load enable and the small
// pointer and count registers. The store writes every accepted descriptor at
// the write pointer, whether or not it also goes straight to the output
// register, so that no store enable depends on desc_ready; the write pointer
// moves only when the descriptor stays in the store.
module rxp_descriptor_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             clk_data,
  input  logic             reset,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  output logic             desc_valid,
  input  logic             desc_ready,
  output logic [WIDTH-1:0] desc_data,
  output logic             occupied
);

  // The store holds the places behind the output register
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam logic [POINTER_BITS-1:0] LAST_PLACE = POINTER_BITS'(STORE - 1);

  function automatic logic [POINTER_BITS-1:0] next_place(input logic [POINTER_BITS-1:0] place);
    next_place = (place == LAST_PLACE) ? '0 : place + 1'b1;
  endfunction

  logic [STORE-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        output_valid;
  logic                        empty;
  logic                        accept;

  // The store is only ever occupied behind a valid output register, so DEPTH
  // are held exactly when the store is full.
  assign empty = count == '0;
  assign full = count == (POINTER_BITS+1)'(STORE);
  assign accept = write && !full;

  // Next state for both values of desc_ready, from registers and the write
  // side only; desc_ready then selects one of them in front of each register.
  // With desc_ready high the output register loads; with it low it loads only
  // while it is empty. The core reset is folded into both. The keep attributes
  // hold both next states as wires, so that synthesis does not fold the select
  // back into the logic in front of it.
  typedef struct packed {
    logic                    output_valid;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
  } control_t;

  function automatic control_t next_control(input logic load);
    logic take;
    logic store;
    control_t next;
    take = load && !empty;
    store = accept && !(load && empty);
    next.output_valid = load ? (accept || !empty) : output_valid;
    next.read_pointer = take ? next_place(read_pointer) : read_pointer;
    next.write_pointer = store ? next_place(write_pointer) : write_pointer;
    next.count = count + (POINTER_BITS+1)'(store) - (POINTER_BITS+1)'(take);
    if (reset) begin
      next = '0;
    end
    return next;
  endfunction

  (* keep *) control_t control_ready;
  (* keep *) control_t control_waiting;
  control_t control_next;

  assign control_ready = next_control(1'b1);
  assign control_waiting = next_control(!output_valid);
  assign control_next = desc_ready ? control_ready : control_waiting;

  always_ff @(posedge clk) begin
    output_valid <= control_next.output_valid;
    read_pointer <= control_next.read_pointer;
    write_pointer <= control_next.write_pointer;
    count <= control_next.count;
  end

  // Head of the store
  logic [WIDTH-1:0] head;

  always_comb begin
    head = entries[0];
    for (int place = 1; place < STORE; place++) begin
      if (read_pointer == POINTER_BITS'(place)) begin
        head = entries[place];
      end
    end
  end

  // The output register's next value comes from registers and the write side;
  // desc_ready only enables its load.
  (* keep *) logic [WIDTH-1:0] output_next;

  assign output_next = empty ? write_data : head;

  always_ff @(posedge clk_data) begin
    if (desc_ready || !output_valid) begin
      desc_data <= output_next;
    end
    if (accept) begin
      entries[write_pointer] <= write_data;
    end
  end

  assign desc_valid = output_valid;
  assign occupied = output_valid || !empty;

  stored_behind_output: assert property (@(posedge clk) disable iff (reset) empty || output_valid);

endmodule
