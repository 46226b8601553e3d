`timescale 1ns/1ps

// Top testbench with a power window over the gate-level engine.
module rce_power_tb;

  alterf_rce_tb bench ();

  // SRAM ENABLE COUNTERS
  bind fakeram_256x128 rce_sram_activity #(.MACRO("fakeram_256x128")) u_activity (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64 rce_sram_activity #(.MACRO("fakeram_256x64")) u_activity (.clk(clk), .ce_in(ce_in));
  bind fakeram7_128x64 rce_sram_activity #(.MACRO("fakeram7_128x64")) u_activity (.clk(clk), .ce_in(ce_in));

  // WINDOW
  real from_ns = -1.0;
  real to_ns = -1.0;
  string activity_file = "";
  longint core_cycles = 0;

  always @(posedge bench.core_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) core_cycles++;
  end

  // The run ends with the window, so the bench's own verdict comes from a run without one
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      void'($value$plusargs("power_vcd=%s", activity_file));
      #(from_ns);
      if (activity_file != "") begin
        $dumpfile(activity_file);
        $dumpvars(0, bench.dut);
      end
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f %0.1f ns cycles %0d", from_ns, to_ns, core_cycles);
      $finish;
    end
  end

endmodule
