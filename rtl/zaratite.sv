// ============================================================================
// zaratite.sv  Hit buffer and track fitter, block top
// ============================================================================

module zaratite #(
    parameter int WINDOW_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk,
    input  logic        aresetn,
    input  logic        test_mode,
    input  logic        scan_en,
    // Scan inputs reach the chains only once they are stitched in layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    input  logic        hit0_valid,
    output logic        hit0_ready,
    input  logic [22:0] hit0_word,
    input  logic        hit1_valid,
    output logic        hit1_ready,
    input  logic [22:0] hit1_word,
    input  logic        hit2_valid,
    output logic        hit2_ready,
    input  logic [22:0] hit2_word,
    input  logic        hit3_valid,
    output logic        hit3_ready,
    input  logic [22:0] hit3_word,
    input  logic        hit4_valid,
    output logic        hit4_ready,
    input  logic [22:0] hit4_word,

    input  logic        road_valid,
    output logic        road_ready,
    input  logic [8:0]  road_id,
    input  logic        road_end,

    output logic        track_valid,
    input  logic        track_ready,
    output logic [63:0] track_data,

    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [15:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [15:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp
);

    localparam int CREDITS = WINDOW_DEPTH + 8;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_reset_n;
    logic axi_reset_n;
    logic core_reset_active;

    reset_synchronizer u_core_reset (
        .clock       (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_synchronizer u_axi_reset (
        .clock       (aclk),
        .reset_in_n  (aresetn),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_n)
    );

    // Held high through the core reset and one cycle after it, so the AXI side never starts an access into a core in reset
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_reset_active <= 1'b1;
        end else begin
            core_reset_active <= 1'b0;
        end
    end

    // Chains are stitched in layout
    assign scan_out = 8'b0;

    // ------------------------------------------------------------------------
    // Hit streams
    // ------------------------------------------------------------------------
    logic [4:0]        hit_valid;
    logic [4:0]        hit_ready;
    logic [22:0]       hit_word [5];

    assign hit_valid = {hit4_valid, hit3_valid, hit2_valid, hit1_valid, hit0_valid};
    assign hit_word[0] = hit0_word;
    assign hit_word[1] = hit1_word;
    assign hit_word[2] = hit2_word;
    assign hit_word[3] = hit3_word;
    assign hit_word[4] = hit4_word;
    assign hit0_ready = hit_ready[0];
    assign hit1_ready = hit_ready[1];
    assign hit2_ready = hit_ready[2];
    assign hit3_ready = hit_ready[3];
    assign hit4_ready = hit_ready[4];

    // Writers, stores and half ownership
    logic [4:0]  close_valid;
    logic [4:0]  close_half;
    logic [4:0]  writer_done_half0;
    logic [4:0]  writer_done_half1;
    logic [1:0]  half_full;
    logic        release_valid;
    logic        release_half;
    logic        clear_valid;
    logic        clear_half;
    logic        screen_half;
    logic [4:0]  screen_superstrip [5];
    logic [3:0]  screen_count [5];
    logic [4:0]  hit_parity_error;
    logic [4:0]  hit_dropped;
    logic [4:0]  store_write_enable;
    logic [8:0]  store_write_address [5];
    logic [15:0] store_write_data [5];
    logic [31:0] store_read_data [5];

    logic        issue_valid;
    logic        issue_end;
    logic        issue_parity;
    logic [8:0]  issue_address [5];
    logic [5:0]  issue_set;

    for (genvar layer = 0; layer < 5; layer++) begin : g_layer
        hit_writer #(
            .LAYER (layer)
        ) u_hit_writer (
            .clk                  (clk),
            .reset_n              (core_reset_n),
            .scan_enable          (scan_en),
            .hit_valid            (hit_valid[layer]),
            .hit_ready            (hit_ready[layer]),
            .hit_word             (hit_word[layer]),
            .writer_done          ({writer_done_half1[layer], writer_done_half0[layer]}),
            .close_valid          (close_valid[layer]),
            .close_half           (close_half[layer]),
            .clear_valid          (clear_valid),
            .clear_half           (clear_half),
            .screen_half          (screen_half),
            .screen_superstrip    (screen_superstrip[layer]),
            .screen_count         (screen_count[layer]),
            .store_write_enable   (store_write_enable[layer]),
            .store_write_address  (store_write_address[layer]),
            .store_write_data     (store_write_data[layer]),
            .parity_error         (hit_parity_error[layer]),
            .hit_dropped          (hit_dropped[layer])
        );

        sram_2p_512x32 u_hit_store (
            .clock         (clk),
            .scan_enable   (scan_en),
            .write_enable  (store_write_enable[layer]),
            .write_address (store_write_address[layer]),
            .write_data    ({16'b0, store_write_data[layer]}),
            .read_enable   (issue_valid),
            .read_address  (issue_address[layer]),
            .read_data     (store_read_data[layer])
        );
    end

    buffer_control u_buffer_control (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .close_valid       (close_valid),
        .close_half        (close_half),
        .writer_done_half0 (writer_done_half0),
        .writer_done_half1 (writer_done_half1),
        .half_full         (half_full),
        .release_valid     (release_valid),
        .release_half      (release_half),
        .clear_valid       (clear_valid),
        .clear_half        (clear_half)
    );

    // ------------------------------------------------------------------------
    // Roads and combinations
    // ------------------------------------------------------------------------
    logic        fifo_valid;
    logic        fifo_ready;
    logic [8:0]  fifo_road_id;
    logic        fifo_road_end;
    logic        map_read_enable;
    logic [8:0]  map_read_address;
    logic [31:0] map_read_data;
    logic [4:0]  credit_return_window;
    logic        credit_return_output;
    logic        idle;
    logic        road_parity_error;

    road_input u_road_input (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .road_valid    (road_valid),
        .road_ready    (road_ready),
        .road_id       (road_id),
        .road_end      (road_end),
        .fifo_valid    (fifo_valid),
        .fifo_ready    (fifo_ready),
        .fifo_road_id  (fifo_road_id),
        .fifo_road_end (fifo_road_end)
    );

    logic run;

    combination_generator #(
        .CREDITS (CREDITS)
    ) u_combination_generator (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .run                  (run),
        .fifo_valid           (fifo_valid),
        .fifo_ready           (fifo_ready),
        .fifo_road_id         (fifo_road_id),
        .fifo_road_end        (fifo_road_end),
        .map_read_enable      (map_read_enable),
        .map_read_address     (map_read_address),
        .map_read_data        (map_read_data),
        .half_full            (half_full),
        .screen_half          (screen_half),
        .screen_superstrip0   (screen_superstrip[0]),
        .screen_superstrip1   (screen_superstrip[1]),
        .screen_superstrip2   (screen_superstrip[2]),
        .screen_superstrip3   (screen_superstrip[3]),
        .screen_superstrip4   (screen_superstrip[4]),
        .screen_count0        (screen_count[0]),
        .screen_count1        (screen_count[1]),
        .screen_count2        (screen_count[2]),
        .screen_count3        (screen_count[3]),
        .screen_count4        (screen_count[4]),
        .release_valid        (release_valid),
        .release_half         (release_half),
        .issue_valid          (issue_valid),
        .issue_end            (issue_end),
        .issue_parity         (issue_parity),
        .issue_address0       (issue_address[0]),
        .issue_address1       (issue_address[1]),
        .issue_address2       (issue_address[2]),
        .issue_address3       (issue_address[3]),
        .issue_address4       (issue_address[4]),
        .issue_set            (issue_set),
        .credit_return_window (credit_return_window),
        .credit_return_output (credit_return_output),
        .idle                 (idle),
        .road_parity_error    (road_parity_error)
    );

    // ------------------------------------------------------------------------
    // Table access and SRAM port selection
    // ------------------------------------------------------------------------
    logic        table_active;
    logic        table_enable;
    logic        table_write;
    logic [1:0]  table_target;
    logic [8:0]  table_address;
    logic [63:0] table_write_data;
    logic [63:0] table_write_mask;
    logic        table_map;
    logic        table_const_a;
    logic        table_const_b;

    // Tables are served only while idle, so the selects never cut a pipeline read
    assign table_map = table_active & (table_target == 2'd0);
    assign table_const_a = table_active & (table_target == 2'd1);
    assign table_const_b = table_active & (table_target == 2'd2);

    logic        map_enable;
    logic        map_write_enable;
    logic [8:0]  map_address;

    assign map_enable = table_map ? table_enable : map_read_enable;
    assign map_write_enable = table_map & table_write;
    assign map_address = table_map ? table_address : map_read_address;

    sram_1p_512x32 u_road_map (
        .clock        (clk),
        .scan_enable  (scan_en),
        .enable       (map_enable),
        .write_enable (map_write_enable),
        .address      (map_address),
        .write_data   (table_write_data[31:0]),
        .write_mask   (table_write_mask[31:0]),
        .read_data    (map_read_data)
    );

    logic        const_a_read_enable;
    logic [8:0]  const_a_read_address;
    logic [63:0] const_a_read_data;
    logic        const_b_read_enable;
    logic [8:0]  const_b_read_address;
    logic [63:0] const_b_read_data;
    logic        const_a_enable;
    logic        const_a_write_enable;
    logic [8:0]  const_a_address;
    logic        const_b_enable;
    logic        const_b_write_enable;
    logic [8:0]  const_b_address;

    assign const_a_enable = table_const_a ? table_enable : const_a_read_enable;
    assign const_a_write_enable = table_const_a & table_write;
    assign const_a_address = table_const_a ? table_address : const_a_read_address;
    assign const_b_enable = table_const_b ? table_enable : const_b_read_enable;
    assign const_b_write_enable = table_const_b & table_write;
    assign const_b_address = table_const_b ? table_address : const_b_read_address;

    sram_1p_512x64 u_constant_bank_a (
        .clock        (clk),
        .scan_enable  (scan_en),
        .enable       (const_a_enable),
        .write_enable (const_a_write_enable),
        .address      (const_a_address),
        .write_data   (table_write_data),
        .write_mask   (table_write_mask),
        .read_data    (const_a_read_data)
    );

    sram_1p_512x64 u_constant_bank_b (
        .clock        (clk),
        .scan_enable  (scan_en),
        .enable       (const_b_enable),
        .write_enable (const_b_write_enable),
        .address      (const_b_address),
        .write_data   (table_write_data),
        .write_mask   (table_write_mask),
        .read_data    (const_b_read_data)
    );

    // ------------------------------------------------------------------------
    // Fitter
    // ------------------------------------------------------------------------
    logic        fit_valid;
    logic [13:0] fit_d0;
    logic [13:0] fit_phi;
    logic [13:0] fit_curvature;
    logic [15:0] fit_chi_square;

    fitter u_fitter (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .issue_valid          (issue_valid),
        .issue_set            (issue_set),
        .hit_data0            (store_read_data[0][15:0]),
        .hit_data1            (store_read_data[1][15:0]),
        .hit_data2            (store_read_data[2][15:0]),
        .hit_data3            (store_read_data[3][15:0]),
        .hit_data4            (store_read_data[4][15:0]),
        .const_a_read_enable  (const_a_read_enable),
        .const_a_read_address (const_a_read_address),
        .const_a_read_data    (const_a_read_data),
        .const_b_read_enable  (const_b_read_enable),
        .const_b_read_address (const_b_read_address),
        .const_b_read_data    (const_b_read_data),
        .fit_valid            (fit_valid),
        .fit_d0               (fit_d0),
        .fit_phi              (fit_phi),
        .fit_curvature        (fit_curvature),
        .fit_chi_square       (fit_chi_square)
    );

    // ------------------------------------------------------------------------
    // Road warrior and track port
    // ------------------------------------------------------------------------
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic        track_sent;
    logic        event_sent;

    road_warrior #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_road_warrior (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .issue_valid          (issue_valid),
        .issue_end            (issue_end),
        .issue_parity         (issue_parity),
        .issue_address0       (issue_address[0]),
        .issue_address1       (issue_address[1]),
        .issue_address2       (issue_address[2]),
        .issue_address3       (issue_address[3]),
        .issue_address4       (issue_address[4]),
        .fit_valid            (fit_valid),
        .fit_d0               (fit_d0),
        .fit_phi              (fit_phi),
        .fit_curvature        (fit_curvature),
        .fit_chi_square       (fit_chi_square),
        .word_valid           (word_valid),
        .word_ready           (word_ready),
        .word_data            (word_data),
        .credit_return_window (credit_return_window)
    );

    track_output u_track_output (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_enable          (scan_en),
        .word_valid           (word_valid),
        .word_ready           (word_ready),
        .word_data            (word_data),
        .track_valid          (track_valid),
        .track_ready          (track_ready),
        .track_data           (track_data),
        .credit_return_output (credit_return_output),
        .track_sent           (track_sent),
        .event_sent           (event_sent)
    );

    // ------------------------------------------------------------------------
    // AXI4-Lite and configuration
    // ------------------------------------------------------------------------
    logic        request;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic [3:0]  request_strobe;
    logic        acknowledge;
    logic [1:0]  response;
    logic [31:0] response_data;

    axi_slave u_axi_slave (
        .aclk              (aclk),
        .areset_n          (axi_reset_n),
        .scan_enable       (scan_en),
        .core_reset_active (core_reset_active),
        .awvalid           (axi_awvalid),
        .awready           (axi_awready),
        .awaddr            (axi_awaddr),
        .wvalid            (axi_wvalid),
        .wready            (axi_wready),
        .wdata             (axi_wdata),
        .wstrb             (axi_wstrb),
        .bvalid            (axi_bvalid),
        .bready            (axi_bready),
        .bresp             (axi_bresp),
        .arvalid           (axi_arvalid),
        .arready           (axi_arready),
        .araddr            (axi_araddr),
        .rvalid            (axi_rvalid),
        .rready            (axi_rready),
        .rdata             (axi_rdata),
        .rresp             (axi_rresp),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .acknowledge       (acknowledge),
        .response          (response),
        .response_data     (response_data)
    );

    config_registers #(
        .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_config_registers (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_enable       (scan_en),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_strobe    (request_strobe),
        .acknowledge       (acknowledge),
        .response          (response),
        .response_data     (response_data),
        .run               (run),
        .idle              (idle),
        .hit_parity_error  (hit_parity_error),
        .road_parity_error (road_parity_error),
        .hit_dropped       (hit_dropped),
        .fit_issued        (issue_valid),
        .track_sent        (track_sent),
        .event_sent        (event_sent),
        .table_active      (table_active),
        .table_enable      (table_enable),
        .table_write       (table_write),
        .table_target      (table_target),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_write_mask  (table_write_mask),
        .map_read_data     (map_read_data),
        .const_a_read_data (const_a_read_data),
        .const_b_read_data (const_b_read_data)
    );

endmodule
