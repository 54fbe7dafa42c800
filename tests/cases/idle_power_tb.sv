// ----------------------------------------------------------------------------
// idle_power_tb.sv : idle activity window of the gate-level netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module idle_power_tb;

    localparam real    REG_PERIOD     = 8.0;
    localparam real    REG_START      = 1.3;
    localparam integer RESET_CYCLES   = 6;
    localparam integer CREDIT_DELAY   = 8;
    localparam integer CREDITS        = 12;
    localparam integer OPEN_LIMIT     = 6000;
    localparam integer SETTLE_CYCLES  = 16;
    localparam integer DEFAULT_WINDOW = 2000;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real    core_period;
    integer period_ps;
    integer high_ps;
    integer window_cycles;
    string  vcd_file;

    reg core_clk = 1'b0;
    reg reg_clk  = 1'b0;

    // The two phases are whole picoseconds that add up to the period, so a
    // period such as 1.111 ns is kept exactly instead of rounding each half.
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
            $fatal(1, "idle: no core_clk period given (+period_ns=)");
        end
        if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
            window_cycles = DEFAULT_WINDOW;
        end
        if (window_cycles <= 0) begin
            $fatal(1, "idle: window of %0d cycles", window_cycles);
        end
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            $fatal(1, "idle: no activity file given (+vcd=)");
        end
        period_ps = $rtoi(core_period * 1000.0 + 0.5);
        high_ps   = period_ps / 2;
        fork
            forever begin
                #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
                #(high_ps / 1000.0)               core_clk = 1'b0;
            end
            begin
                #(REG_START);
                forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
            end
        join
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    reg          core_rst_n = 1'b0;
    reg          reg_rst_n  = 1'b0;
    reg          e_req_credit = 1'b0;
    reg          e_rwd_credit = 1'b0;

    wire [7:0]   scan_out;
    wire         w_req_ready;
    wire         w_rwd_ready;
    wire         w_birsp_ready;
    wire         w_bisnp_valid;
    wire [127:0] w_bisnp_hdr;
    wire         e_req_valid;
    wire [127:0] e_req_hdr;
    wire         e_rwd_valid;
    wire [127:0] e_rwd_hdr;
    wire [511:0] e_rwd_data;
    wire         e_bireq_ready;
    wire         e_bicmp_valid;
    wire [15:0]  e_bicmp_msg;
    wire         csr_ack;
    wire [31:0]  csr_rdata;

    // The payload inputs are held at 0 rather than left unknown, so that
    // every net of the window has a defined level.
    frondelite_sf dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .w_req_valid   (1'b0),
        .w_req_ready   (w_req_ready),
        .w_req_hdr     (128'd0),
        .w_rwd_valid   (1'b0),
        .w_rwd_ready   (w_rwd_ready),
        .w_rwd_hdr     (128'd0),
        .w_rwd_data    (512'd0),
        .w_birsp_valid (1'b0),
        .w_birsp_ready (w_birsp_ready),
        .w_birsp_msg   (64'd0),
        .w_bisnp_valid (w_bisnp_valid),
        .w_bisnp_ready (1'b1),
        .w_bisnp_hdr   (w_bisnp_hdr),
        .e_req_valid   (e_req_valid),
        .e_req_credit  (e_req_credit),
        .e_req_hdr     (e_req_hdr),
        .e_rwd_valid   (e_rwd_valid),
        .e_rwd_credit  (e_rwd_credit),
        .e_rwd_hdr     (e_rwd_hdr),
        .e_rwd_data    (e_rwd_data),
        .e_bireq_valid (1'b0),
        .e_bireq_ready (e_bireq_ready),
        .e_bireq_msg   (64'd0),
        .e_bicmp_valid (e_bicmp_valid),
        .e_bicmp_ready (1'b1),
        .e_bicmp_msg   (e_bicmp_msg),
        .csr_req       (1'b0),
        .csr_we        (1'b0),
        .csr_addr      (8'd0),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata)
    );

    wire ports_open = w_req_ready === 1'b1 && w_rwd_ready === 1'b1 &&
                      w_birsp_ready === 1'b1 && e_bireq_ready === 1'b1;
    wire any_valid  = w_bisnp_valid !== 1'b0 || e_req_valid !== 1'b0 ||
                      e_rwd_valid !== 1'b0 || e_bicmp_valid !== 1'b0 || csr_ack !== 1'b0;

    // ------------------------------------------------------------------------
    // Idle watch
    // ------------------------------------------------------------------------

    // Outputs are sampled half a cycle after each rising edge.
    reg     in_window = 1'b0;
    integer window_edges = 0;
    integer busy_edges = 0;

    always @(negedge core_clk) begin
        if (in_window) begin
            window_edges = window_edges + 1;
            if (!ports_open || any_valid) begin
                if (busy_edges == 0) begin
                    $display("idle: %t, not idle: ready %b%b%b%b, valid %b%b%b%b, csr_ack %b", $realtime,
                             w_req_ready, w_rwd_ready, w_birsp_ready, e_bireq_ready,
                             w_bisnp_valid, e_req_valid, e_rwd_valid, e_bicmp_valid, csr_ack);
                end
                busy_edges = busy_edges + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer cycles;
    integer start_ps;

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Both resets, clocks running
        #(RESET_CYCLES * REG_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;

        // Initial credits, clear of the first edges after the release
        repeat (CREDIT_DELAY) @(posedge core_clk);
        e_req_credit <= 1'b1;
        e_rwd_credit <= 1'b1;
        repeat (CREDITS) @(posedge core_clk);
        e_req_credit <= 1'b0;
        e_rwd_credit <= 1'b0;

        // Sweep and quiet time
        cycles = CREDIT_DELAY + CREDITS;
        while (!ports_open) begin
            @(negedge core_clk);
            cycles = cycles + 1;
            if (cycles > OPEN_LIMIT) begin
                $fatal(1, "idle: ports still closed %0d cycles after the reset (ready %b%b%b%b)", cycles,
                       w_req_ready, w_rwd_ready, w_birsp_ready, e_bireq_ready);
            end
        end
        $display("idle: ports open at %t, %0d cycles after the reset", $realtime, cycles);
        repeat (SETTLE_CYCLES) @(posedge core_clk);

        // The window starts and ends a quarter period after a rising edge,
        // where no core_clk edge falls, so each of its cycles holds one rising
        // and one falling edge with all that follows them.
        @(posedge core_clk);
        #((period_ps / 4) / 1000.0);
        start_ps = $rtoi($realtime * 1000.0 + 0.5);
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        in_window = 1'b1;
        $display("IDLE WINDOW start %0d ps cycles %0d period %0d ps", start_ps, window_cycles, period_ps);

        #((window_cycles * period_ps) / 1000.0);
        in_window = 1'b0;
        $display("IDLE WINDOW end %0d ps", $rtoi($realtime * 1000.0 + 0.5));

        if (window_edges != window_cycles) begin
            $error("idle: FAIL %0d falling edges in a window of %0d cycles", window_edges, window_cycles);
        end
        else if (busy_edges != 0) begin
            $error("idle: FAIL the slice was not idle at %0d of %0d edges", busy_edges, window_cycles);
        end
        else begin
            $display("idle: PASS %0d cycles idle, every port open", window_cycles);
        end
        $finish;
    end

endmodule
