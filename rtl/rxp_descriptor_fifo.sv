// Descriptor FIFO in front of the desc_* port, with DEPTH places counting the
// output register on desc_data. desc_ready is not registered: it pops the
// store and loads the output register in the same cycle. A descriptor that
// arrives while DEPTH are held is refused, even if one leaves in that cycle.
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
  logic                        load;
  logic                        accept;
  logic                        take;
  logic                        store;

  // The store is only ever occupied behind a valid output register, so DEPTH
  // are held exactly when the store is full.
  assign empty = count == '0;
  assign full = count == (POINTER_BITS+1)'(STORE);
  assign load = !output_valid || desc_ready;
  assign accept = write && !full;
  assign take = load && !empty;
  assign store = accept && !(load && empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (load) begin
        output_valid <= accept || !empty;
      end
      if (store) begin
        write_pointer <= next_place(write_pointer);
      end
      if (take) begin
        read_pointer <= next_place(read_pointer);
      end
      if (store && !take) begin
        count <= count + 1'b1;
      end
      if (take && !store) begin
        count <= count - 1'b1;
      end
    end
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

  always_ff @(posedge clk_data) begin
    if (load) begin
      desc_data <= empty ? write_data : head;
    end
    if (store) begin
      entries[write_pointer] <= write_data;
    end
  end

  assign desc_valid = output_valid;
  assign occupied = output_valid || !empty;

  stored_behind_output: assert property (@(posedge clk) disable iff (reset) empty || output_valid);

endmodule
