rtl/rxp_pkg.sv
model/rxp_model_pkg.sv
tb/rxp_bench_pkg.sv
model/ICGx4_ASAP7_75t_R.sv
model/fakeram_256x64.sv
rtl/chiloe_rxp.sv
rtl/rxp_beat_sum.sv
rtl/rxp_capture.sv
rtl/rxp_checksum.sv
rtl/rxp_clock_control.sv
rtl/rxp_clock_gate.sv
rtl/rxp_counters.sv
rtl/rxp_descriptor.sv
rtl/rxp_descriptor_fifo.sv
rtl/rxp_descriptor_queue.sv
rtl/rxp_hash.sv
rtl/rxp_ingress.sv
rtl/rxp_lookup.sv
rtl/rxp_parser.sv
rtl/rxp_parser_adder.sv
rtl/rxp_parser_csa_tree.sv
rtl/rxp_parser_delay.sv
rtl/rxp_parser_inner.sv
rtl/rxp_parser_ip_header.sv
rtl/rxp_parser_outer.sv
rtl/rxp_parser_sums.sv
rtl/rxp_passthrough.sv
rtl/rxp_registers.sv
rtl/rxp_reset_sync.sv
rtl/rxp_ring_node.sv
rtl/rxp_sram.sv
rtl/rxp_sync.sv
tb/chiloe_rxp_tb.sv
