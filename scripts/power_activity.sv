// ============================================================================
// power_activity.sv  Value dump of the workload's power window
// ============================================================================

module power_activity;

  timeunit 1ns;
  timeprecision 1ps;

  string   dump_file;
  realtime begin_ns;
  realtime end_ns;

  // The dump opens one clk period early, so that every value is known when
  // the window starts. Counting starts at begin_ns.
  initial begin : window
    real lead_ns;
    lead_ns = 8.317;

    if (!$value$plusargs("activity_file=%s", dump_file)) begin
      $display("activity: no +activity_file given");
      $fatal(1);
    end
    if (!$value$plusargs("activity_begin_ns=%f", begin_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)) begin
      $display("activity: +activity_begin_ns and +activity_end_ns are both needed");
      $fatal(1);
    end
    if (begin_ns < lead_ns || end_ns <= begin_ns) begin
      $display("activity: window %0.3f to %0.3f ns is empty or starts too early", begin_ns, end_ns);
      $fatal(1);
    end

    #(begin_ns - lead_ns);
    $dumpfile(dump_file);
    $dumpvars(0, zaratite_tb.dut);
    $display("activity: dump opened at %0.3f ns for the window %0.3f to %0.3f ns", $realtime, begin_ns, end_ns);

    #(end_ns - $realtime);
    $dumpflush;
    $display("activity: window closed at %0.3f ns", $realtime);
  end

endmodule

bind zaratite_tb power_activity u_power_activity ();
