// ============================================================================
// power_window_probe.sv  Workload phase times for power windows
// ============================================================================

module power_window_probe (
  input logic clk,
  input logic rst_n,
  input logic aresetn,
  input logic table_enable,
  input logic table_write,
  input logic road_valid,
  input logic road_ready,
  input logic track_valid,
  input logic track_ready,
  input logic track_end
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EVENTS = 256;

  int      cycle;
  int      writes;
  int      roads;
  int      ends;
  realtime first_write_time;
  realtime last_write_time;
  int      first_write_cycle;
  int      last_write_cycle;
  realtime end_time [EVENTS];
  int      end_cycle [EVENTS];

  // Reset pins
  always @(posedge rst_n)
    $display("probe: rst_n released at %0.3f ns", $realtime);

  always @(posedge aresetn)
    $display("probe: aresetn released at %0.3f ns", $realtime);

  // Cycle n is the n-th rising clk edge, as the bench counts it
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (table_enable === 1'b1 && table_write === 1'b1) begin
      if (writes == 0) begin
        first_write_time = $realtime;
        first_write_cycle = cycle;
      end
      last_write_time = $realtime;
      last_write_cycle = cycle;
      writes = writes + 1;
    end

    if (road_valid === 1'b1 && road_ready === 1'b1) begin
      if (roads == 0)
        $display("probe: first road accepted at %0.3f ns (cycle %0d)", $realtime, cycle);
      roads = roads + 1;
    end

    if (track_valid === 1'b1 && track_ready === 1'b1 && track_end === 1'b1) begin
      if (ends < EVENTS) begin
        end_time[ends] = $realtime;
        end_cycle[ends] = cycle;
      end
      ends = ends + 1;
    end
  end

  // Summary at the end of the run
  final begin
    if (writes == 0) begin
      $display("probe: no table write seen");
    end else begin
      $display("probe: first table write at %0.3f ns (cycle %0d)", first_write_time, first_write_cycle);
      $display("probe: last table write at %0.3f ns (cycle %0d), %0d writes",
               last_write_time, last_write_cycle, writes);
    end

    // Events 1 and last bound the window of the bench's cycles per fit
    if (ends < 3 || ends > EVENTS) begin
      $display("probe: %0d ends of event seen", ends);
    end else begin
      $display("probe: end of event 1 at %0.3f ns (cycle %0d)", end_time[1], end_cycle[1]);
      $display("probe: end of event %0d at %0.3f ns (cycle %0d)", ends - 1, end_time[ends - 1], end_cycle[ends - 1]);
    end
    $display("probe: %0d roads, %0d cycles, run ends at %0.3f ns", roads, cycle, $realtime);
  end

endmodule

bind zaratite power_window_probe probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .aresetn      (aresetn),
  .table_enable (table_enable),
  .table_write  (table_write),
  .road_valid   (road_valid),
  .road_ready   (road_ready),
  .track_valid  (track_valid),
  .track_ready  (track_ready),
  .track_end    (track_data[59])
);
