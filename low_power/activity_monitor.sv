// ============================================================================
// activity_monitor.sv  Bank reads and gated loads of release 1.5
// ============================================================================

module activity_monitor (
  input logic            clk,
  input logic            reset_n,
  input logic            issue_valid,
  input logic [5:0]      issue_set,
  input logic            table_active,
  input logic [1:0]      table_target,
  input logic            table_enable,
  input logic            table_write,
  input logic            read_start,
  input logic            const_a_read_enable,
  input logic            const_b_read_enable,
  input logic [5:0][6:0] word_select,
  input logic [5:0]      datapath_enable,
  input logic [7:0]      read_access,
  input logic [7:0]      capture_enable
);

  // --------------------------------------------------------------------------
  // Expected held set
  // --------------------------------------------------------------------------

  // The held set is modelled from the issue and the table port alone, so
  // that a fault in the fitter's compare or in the write decode shows as a
  // read too many or too few.
  logic [16:1] fit;
  logic [12:2] reading;
  logic [5:0]  issued_set;
  logic        expected_valid;
  logic [5:0]  expected_set;
  logic        bank_write;
  logic        read_due;

  assign bank_write = table_active & table_enable & table_write & ((table_target == 2'd1) | (table_target == 2'd2));
  assign read_due   = fit[1] & ~(expected_valid & (expected_set == issued_set));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fit            <= '0;
      reading        <= '0;
      issued_set     <= '0;
      expected_valid <= 1'b0;
      expected_set   <= '0;
    end else begin
      fit     <= {fit[15:1], issue_valid};
      reading <= {reading[11:2], read_due};
      if (issue_valid) issued_set <= issue_set;
      if (bank_write) begin
        expected_valid <= 1'b0;
      end else if (read_due) begin
        expected_valid <= 1'b1;
        expected_set   <= issued_set;
      end
    end
  end

  // The capture registers have no reset, nor has this copy
  logic [7:0] read_before;

  always_ff @(posedge clk) begin
    read_before <= read_access;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Sampled at the falling edge, in the middle of the cycle
  always @(negedge clk) begin
    if (reset_n === 1'b1) begin
      if (read_start !== read_due)
        $error("activity monitor: read_start %b, expected %b", read_start, read_due);
      if (const_a_read_enable !== (|reading[8:2]) || const_b_read_enable !== (|reading[8:2]))
        $error("activity monitor: bank read enables %b %b, expected %b", const_a_read_enable, const_b_read_enable,
               |reading[8:2]);
      for (int lane = 0; lane < 6; lane++) begin
        if (word_select[lane] !== reading[11:5])
          $error("activity monitor: lane %0d held word loads %b, expected %b", lane, word_select[lane], reading[11:5]);
        if (datapath_enable[lane] !== (|fit[12:4]))
          $error("activity monitor: lane %0d datapath gate %b, expected %b", lane, datapath_enable[lane], |fit[12:4]);
      end
    end
    if (capture_enable !== read_before)
      $error("activity monitor: capture gates %b, expected %b", capture_enable, read_before);
  end

endmodule

// Macro bits 0 to 7: hit stores 0 to 4, road map, constant banks A and B
bind zaratite activity_monitor activity_monitor_unit (
  .clk                 (clk),
  .reset_n             (core_reset_n),
  .issue_valid         (issue_valid),
  .issue_set           (issue_set),
  .table_active        (table_active),
  .table_target        (table_target),
  .table_enable        (table_enable),
  .table_write         (table_write),
  .read_start          (u_fitter.read_start),
  .const_a_read_enable (const_a_read_enable),
  .const_b_read_enable (const_b_read_enable),
  .word_select         ({u_fitter.lanes[5].lane_unit.write_select, u_fitter.lanes[4].lane_unit.write_select,
                         u_fitter.lanes[3].lane_unit.write_select, u_fitter.lanes[2].lane_unit.write_select,
                         u_fitter.lanes[1].lane_unit.write_select, u_fitter.lanes[0].lane_unit.write_select}),
  .datapath_enable     ({u_fitter.lanes[5].lane_unit.datapath_gate.enable, u_fitter.lanes[4].lane_unit.datapath_gate.enable,
                         u_fitter.lanes[3].lane_unit.datapath_gate.enable, u_fitter.lanes[2].lane_unit.datapath_gate.enable,
                         u_fitter.lanes[1].lane_unit.datapath_gate.enable, u_fitter.lanes[0].lane_unit.datapath_gate.enable}),
  .read_access         ({u_constant_bank_b.read_access, u_constant_bank_a.read_access, u_road_map.read_access,
                         g_layer[4].u_hit_store.read_access, g_layer[3].u_hit_store.read_access,
                         g_layer[2].u_hit_store.read_access, g_layer[1].u_hit_store.read_access,
                         g_layer[0].u_hit_store.read_access}),
  .capture_enable      ({u_constant_bank_b.capture_gate.enable, u_constant_bank_a.capture_gate.enable,
                         u_road_map.capture_gate.enable, g_layer[4].u_hit_store.capture_gate.enable,
                         g_layer[3].u_hit_store.capture_gate.enable, g_layer[2].u_hit_store.capture_gate.enable,
                         g_layer[1].u_hit_store.capture_gate.enable, g_layer[0].u_hit_store.capture_gate.enable})
);
