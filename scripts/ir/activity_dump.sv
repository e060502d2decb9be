// Workload activity dump

// Dump the design's switching over the first measurement window
// +activity_dump=FILE turns it on, in the format of the simulator's trace
// option (SAIF under Verilator's --trace-saif). The run ends with the window,
// because Verilator ignores $dumpoff, and the bench's checks after the window
// are left out. The module is bound into the bench only for this run, so the
// sign-off bench writes no file.
module activity_dump;
  string activity_file;

  initial
    if ($value$plusargs("activity_dump=%s", activity_file)) begin
      @(posedge sutlej_crg_tb.window_on);
      $dumpfile(activity_file);
      $dumpvars(0, sutlej_crg_tb.dut);
      $display("ACTIVITY dump from %0.3f ns", $realtime);
      @(negedge sutlej_crg_tb.window_on);
      $display("ACTIVITY dump to %0.3f ns", $realtime);
      #1;
      $display("ACTIVITY %0d errors", sutlej_crg_tb.errors);
      $finish;
    end
endmodule

bind sutlej_crg_tb activity_dump u_activity_dump ();
