// ============================================================================
// held_set_monitor.sv  Fill cycle of the held set at each core reset
// ============================================================================

module held_set_monitor (
  input logic       clk,
  input logic       reset_n,
  input logic       issue_valid,
  input logic [5:0] issue_set,
  input logic       read_start,
  input logic [5:0] set_held
);

  // --------------------------------------------------------------------------
  // Fit position
  // --------------------------------------------------------------------------

  // These copies have no reset, so they still hold the state of the cycle
  // in which the core reset asserts when the fitter's own registers clear.
  logic [12:1]      issued;
  logic [12:1]      reading;
  logic [12:2][5:0] reading_set;
  logic [5:0]       issued_set;

  initial begin
    issued = '0;
    reading = '0;
  end

  always @(posedge clk) begin
    issued      <= {issued[11:1], issue_valid};
    reading     <= {reading[11:2], read_start, 1'b0};
    reading_set <= {reading_set[11:2], set_held};
    issued_set  <= issue_set;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  // Cycle n of a fit follows n edges after its issue. A reset in cycles 2 to
  // 11 of a fit that reads finds its set marked as held with some words
  // not yet written.
  always @(negedge reset_n) begin
    for (int stage = 1; stage <= 12; stage++) begin
      if (reading[stage]) begin
        $display("held set monitor: core reset in cycle %0d of a fit that reads set %0d", stage, reading_set[stage]);
      end else if (stage == 1 && issued[1]) begin
        $display("held set monitor: core reset in cycle 1 of a fit of set %0d", issued_set);
      end
    end
  end

endmodule

bind fitter held_set_monitor held_set_monitor_unit (
  .clk         (clk),
  .reset_n     (reset_n),
  .issue_valid (issue_valid),
  .issue_set   (issue_set),
  .read_start  (read_start),
  .set_held    (set_held)
);
