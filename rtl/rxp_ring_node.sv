// Register ring node
//
// The node passes other nodes' frames from its input register to its output
// register, lowering the hop count of requests, and answers a request for
// this node in place with retry or not ready when it can't take it. A request
// that it takes waits in the slot while it crosses into the core by a
// four-phase handshake. The response goes out between output frames, and
// flits that arrive meanwhile wait in the bypass queue.
module rxp_ring_node
  import rxp_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [15:0] ring_out_data,

  output logic        cross_request,
  output logic        cross_write,
  output logic [15:0] cross_address,
  output logic [63:0] cross_write_data,
  input  logic        cross_ack,
  input  logic [1:0]  cross_status,
  input  logic [63:0] cross_read_data,
  input  logic        cross_core_active
);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_CROSSING,
    SLOT_RESPONDING
  } slot_state_t;

  slot_state_t slot_state;

  // Crossing synchronisers
  logic ack_synced;
  logic core_active_synced;

  rxp_sync u_ack_sync (
    .clk (ring_clk),
    .d   (cross_ack),
    .q   (ack_synced)
  );

  rxp_sync u_core_active_sync (
    .clk (ring_clk),
    .d   (cross_core_active),
    .q   (core_active_synced)
  );

  // Input register
  logic        input_valid;
  logic        input_first;
  logic [15:0] input_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_first <= ring_in_first;
    input_data <= ring_in_data;
  end

  // Input framing
  logic       frame_open;
  logic [2:0] frame_count;
  logic       is_command;
  logic       continuing;
  logic       frame_last;

  assign is_command = input_valid & input_first;
  assign continuing = input_valid & ~input_first & frame_open;
  assign frame_last = continuing & (frame_count == 3'd5);

  // A flit outside a frame is dropped, as after a ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_open <= 1'b0;
    end else if (is_command) begin
      frame_open <= 1'b1;
    end else if (frame_last) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (is_command) begin
      frame_count <= 3'd1;
    end else if (continuing) begin
      frame_count <= frame_count + 3'd1;
    end
  end

  // Command decision
  logic        for_this_node;
  logic        holds_request;
  logic        take_frame;
  logic [1:0]  in_place_status;
  logic [15:0] command_out;

  assign for_this_node = ~input_data[11] & (input_data[15:12] == 4'd0);
  assign holds_request = slot_state[1];
  assign take_frame = is_command & for_this_node & ~holds_request & core_active_synced;
  assign in_place_status = holds_request ? RING_RETRY : RING_NOT_READY;

  always_comb begin
    if (for_this_node) begin
      command_out = {input_data[15:12], 1'b1, input_data[10], in_place_status, input_data[7:0]};
    end else if (input_data[11]) begin
      command_out = input_data;
    end else begin
      command_out = {input_data[15:12] - 4'd1, input_data[11:0]};
    end
  end

  // Forwarded flits
  logic        taken_flit;
  logic        forward_valid;
  logic        forward_frame_open;
  logic [15:0] forward_data;

  assign taken_flit = continuing & (slot_state == SLOT_FILLING);
  assign forward_valid = (is_command & ~take_frame) | (continuing & (slot_state != SLOT_FILLING));
  assign forward_frame_open = frame_open & (slot_state != SLOT_FILLING);
  assign forward_data = input_first ? command_out : input_data;

  // Slot
  logic        slot_write;
  logic [7:0]  slot_tag;
  logic [79:0] slot_payload;
  logic [1:0]  response_status;
  logic [2:0]  response_index;
  logic        response_capture;
  logic        response_go;
  logic        response_shift;
  logic        queue_empty;

  assign response_capture = (slot_state == SLOT_CROSSING) & cross_request & ack_synced;
  assign response_go = (slot_state == SLOT_RESPONDING)
                     & ((response_index != 3'd0) | (queue_empty & ~forward_frame_open));
  assign response_shift = response_go & (response_index != 3'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      slot_state <= SLOT_EMPTY;
    end else begin
      case (slot_state)
        SLOT_EMPTY: begin
          if (take_frame) begin
            slot_state <= SLOT_FILLING;
          end
        end
        SLOT_FILLING: begin
          if (is_command & ~take_frame) begin
            slot_state <= SLOT_EMPTY;
          end else if (frame_last) begin
            slot_state <= SLOT_CROSSING;
          end
        end
        SLOT_CROSSING: begin
          if (response_capture | ~core_active_synced) begin
            slot_state <= SLOT_RESPONDING;
          end
        end
        SLOT_RESPONDING: begin
          if (response_go & (response_index == 3'd5)) begin
            slot_state <= SLOT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_frame) begin
      slot_write <= input_data[10];
      slot_tag <= input_data[7:0];
    end
  end

  // Address and data flits shift in while the frame is taken, and out
  // behind the command flit of the response
  always_ff @(posedge ring_clk) begin
    if (taken_flit | response_shift) begin
      slot_payload <= {slot_payload[63:0], input_data};
    end else if (response_capture & ~slot_write) begin
      slot_payload[63:0] <= cross_read_data;
    end
  end

  // Crossing into the core
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cross_request <= 1'b0;
    end else begin
      cross_request <= (slot_state == SLOT_CROSSING) & core_active_synced & ~ack_synced;
    end
  end

  assign cross_write = slot_write;
  assign cross_address = slot_payload[79:64];
  assign cross_write_data = slot_payload[63:0];

  // A request caught by a core reset is answered not ready
  always_ff @(posedge ring_clk) begin
    if (response_capture) begin
      response_status <= cross_status;
    end else if (slot_state == SLOT_CROSSING) begin
      response_status <= RING_NOT_READY;
    end
  end

  // Response
  logic        response_first;
  logic [15:0] response_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_index <= 3'd0;
    end else if (response_go) begin
      response_index <= (response_index == 3'd5) ? 3'd0 : response_index + 3'd1;
    end
  end

  assign response_first = (response_index == 3'd0);
  assign response_data = response_first ? {4'd0, 1'b1, slot_write, response_status, slot_tag}
                                        : slot_payload[79:64];

  // Bypass queue
  logic [16:0] queue_flit [8];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_push;
  logic        queue_pop;

  assign queue_empty = (queue_write == queue_read);
  assign queue_push = forward_valid & (response_go | ~queue_empty);
  assign queue_pop = ~response_go & ~queue_empty;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (queue_push) begin
      queue_flit[queue_write[2:0]] <= {input_first, forward_data};
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= response_go | ~queue_empty | forward_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_go) begin
      {ring_out_first, ring_out_data} <= {response_first, response_data};
    end else if (~queue_empty) begin
      {ring_out_first, ring_out_data} <= queue_flit[queue_read[2:0]];
    end else begin
      {ring_out_first, ring_out_data} <= {input_first, forward_data};
    end
  end

endmodule
