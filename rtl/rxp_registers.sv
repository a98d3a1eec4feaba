// Register block
//
// This is the core side of the register ring crossing and the register map.
// A request seen through the synchroniser is captured, performed (table and
// stash entries through the lookup unit), and answered by raising the
// acknowledge with the status and read data held until the request falls.
// Core active stays low from a core reset until the request is seen low, so
// that the ring side can withdraw a request that the reset caught.
module rxp_registers
  import rxp_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic           cross_request,
  input  logic           cross_write,
  input  logic [15:0]    cross_address,
  input  logic [63:0]    cross_write_data,
  output logic           cross_ack,
  output logic [1:0]     cross_status,
  output logic [63:0]    cross_read_data,
  output logic           cross_core_active,

  output gue_config_t    gue_config,

  output logic           table_request_valid,
  output table_request_t table_request,
  input  logic           table_done,
  input  logic           table_not_ready,
  input  logic [63:0]    table_read_data,
  input  logic           table_ready,

  input  logic           event_valid,
  input  logic           event_dropped,
  input  descriptor_t    event_descriptor
);

  // Crossing synchroniser
  logic request_synced;

  rxp_sync u_request_sync (
    .clk (clk),
    .d   (cross_request),
    .q   (request_synced)
  );

  // Request capture
  logic        access_pending;
  logic        idle;
  logic        take_request;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;

  assign idle = ~access_pending & ~table_request_valid & ~cross_ack;
  assign take_request = idle & request_synced & cross_core_active;

  always_ff @(posedge clk) begin
    if (take_request) begin
      request_write <= cross_write;
      request_address <= cross_address;
      request_data <= cross_write_data;
    end
  end

  // Address decode
  logic table_select;
  logic gue_select;
  logic status_select;
  logic counter_select;
  logic register_done;
  logic table_finished;

  assign table_select = (request_address[15:11] == 5'd0) | (request_address[15:2] == 14'h0200);
  assign gue_select = (request_address[15:2] == 14'h0204);
  assign status_select = (request_address == 16'h0820);
  assign counter_select = (request_address[15:5] == 11'h048) & (request_address[4:0] <= 5'd20);

  assign register_done = access_pending & ~table_select;
  assign table_finished = table_request_valid & table_done;

  // Handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      table_request_valid <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access_pending <= take_request;
      if (access_pending & table_select) begin
        table_request_valid <= 1'b1;
      end else if (table_done) begin
        table_request_valid <= 1'b0;
      end
      if (register_done | table_finished) begin
        cross_ack <= 1'b1;
      end else if (~request_synced) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // A request that falls during a table access was withdrawn by a ring
  // reset. Core active drops until the access ends, so that the ring side
  // can't pair a new request with this acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      cross_core_active <= 1'b0;
    end else if (idle & ~request_synced) begin
      cross_core_active <= 1'b1;
    end else if (table_request_valid & ~request_synced) begin
      cross_core_active <= 1'b0;
    end
  end

  // Table and stash entries
  assign table_request.write = request_write;
  assign table_request.stash = request_address[11];
  assign table_request.way = request_address[10];
  assign table_request.index = request_address[9:0];
  assign table_request.data = request_data;

  // GUE port registers
  logic [1:0] gue_index;

  assign gue_index = request_address[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      gue_config <= '0;
    end else if (register_done & gue_select & request_write) begin
      gue_config.port[gue_index] <= request_data[15:0];
      gue_config.enable[gue_index] <= request_data[16];
      gue_config.zero_checksum[gue_index] <= request_data[17];
    end
  end

  // Counters
  logic [63:0] selected_count;

  rxp_counters u_counters (
    .clk              (clk),
    .reset            (reset),
    .event_valid      (event_valid),
    .event_dropped    (event_dropped),
    .event_descriptor (event_descriptor),
    .select           (request_address[4:0]),
    .count            (selected_count)
  );

  // Register reads; a counter read is the snapshot of its cycle
  logic [63:0] register_read_data;
  logic [1:0]  register_status;

  always_comb begin
    if (gue_select) begin
      register_read_data = {46'd0, gue_config.zero_checksum[gue_index],
                            gue_config.enable[gue_index], gue_config.port[gue_index]};
      register_status = RING_OK;
    end else if (status_select) begin
      register_read_data = {63'd0, table_ready};
      register_status = request_write ? RING_ERROR : RING_OK;
    end else if (counter_select) begin
      register_read_data = selected_count;
      register_status = request_write ? RING_ERROR : RING_OK;
    end else begin
      register_read_data = 64'd0;
      register_status = RING_ERROR;
    end
  end

  // Response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (register_done) begin
      cross_status <= register_status;
      cross_read_data <= register_read_data;
    end else if (table_finished) begin
      cross_status <= table_not_ready ? RING_NOT_READY : RING_OK;
      cross_read_data <= table_read_data;
    end
  end

endmodule
