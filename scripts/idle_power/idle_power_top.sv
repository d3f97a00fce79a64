// ------------------------------------------------------------------
// idle_power_top.sv   Testbench wrapper that dumps one time window
// ------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power_top;

  lpm_tb bench ();

  // ------------------------------------------------------------------
  // Window dump
  // ------------------------------------------------------------------

  string dump_file;
  int    start_ns;
  int    end_ns;

  // The run stops at the end of the window, because a dump cannot be
  // paused. The testbench verdict comes from a run of its own.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%d", start_ns) || !$value$plusargs("dump_end_ns=%d", end_ns) ||
          end_ns <= start_ns) begin
        $display("ERROR plusargs dump_start_ns and dump_end_ns are needed, start before end");
        $finish;
      end
      #(start_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP start %0d", $rtoi($realtime));
      #((end_ns - start_ns) * 1ns);
      $display("DUMP end %0d", $rtoi($realtime));
      $finish;
    end
  end

endmodule
