`timescale 1ns/1ps
// Busy window of the top-level testbench's workload run, and an early end
module idle_power_window;

  realtime first_beat = -1.0;
  realtime last_beat = -1.0;
  bit reported = 0;
  real stop_ns;

  // The busy window counts the cycles whose edge samples a beat at the MAC
  // port, as the testbench's throughput figure does
  always @(posedge chiloe_rxp_tb.clk) begin
    if (chiloe_rxp_tb.busy_measure && chiloe_rxp_tb.mac_tvalid === 1'b1) begin
      if (first_beat < 0.0)
        first_beat = $realtime;
      last_beat = $realtime;
    end
    if (!chiloe_rxp_tb.busy_measure && first_beat >= 0.0 && !reported) begin
      $display("WINDOW busy_start_ns %0.1f", first_beat);
      $display("WINDOW busy_end_ns %0.1f", last_beat + chiloe_rxp_tb.period_ns);
      reported = 1;
    end
  end

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("WINDOW stopped_ns %0.1f", $realtime);
      $finish(0);
    end
  end

endmodule
