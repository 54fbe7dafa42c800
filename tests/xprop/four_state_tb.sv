// ----------------------------------------------------------------------------
// four_state_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

    localparam real    REG_PERIOD   = 8.0;
    localparam integer RESET_CYCLES = 4;
    localparam integer RUN_CYCLES   = 2400;
    localparam [7:0]   ADDR_ID      = 8'h00;
    localparam [7:0]   ADDR_STATUS  = 8'h10;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg          core_clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          core_rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;
    reg          e_req_credit = 1'b0;
    reg          e_rwd_credit = 1'b0;

    reg          csr_req = 1'b0;
    reg          csr_we = 1'b0;
    reg  [7:0]   csr_addr = 8'd0;
    reg  [31:0]  csr_wdata = 32'd0;
    wire         csr_ack;
    wire [31:0]  csr_rdata;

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

    // core_clk period of the speed grade, in ns
    real core_period;

    // The clocks start a third of a core cycle apart and never line up again
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
            $fatal(1, "four-state: no core_clk period given (+period_ns=)");
        end
        $display("four-state: core_clk period %.3f ns", core_period);
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            begin
                #(core_period / 3.0);
                forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
            end
        join
    end

    // Every valid stays low and the data beside it is left unknown, as a
    // host may leave it.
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
        .w_req_hdr     ({128{1'bx}}),
        .w_rwd_valid   (1'b0),
        .w_rwd_ready   (w_rwd_ready),
        .w_rwd_hdr     ({128{1'bx}}),
        .w_rwd_data    ({512{1'bx}}),
        .w_birsp_valid (1'b0),
        .w_birsp_ready (w_birsp_ready),
        .w_birsp_msg   ({64{1'bx}}),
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
        .e_bireq_msg   ({64{1'bx}}),
        .e_bicmp_valid (e_bicmp_valid),
        .e_bicmp_ready (1'b1),
        .e_bicmp_msg   (e_bicmp_msg),
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata)
    );

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    localparam integer CONTROLS = 17;

    wire [CONTROLS-1:0] controls = {w_req_ready, w_rwd_ready, w_birsp_ready, w_bisnp_valid,
                                    e_req_valid, e_rwd_valid, e_bireq_ready, e_bicmp_valid,
                                    csr_ack, scan_out};

    // Chains 0 to 6 shift on core_clk and chain 7 on reg_clk, so each scan
    // output is sampled with the other outputs of its own clock.
    localparam [CONTROLS-1:0] CORE_GROUP = 17'b11111111_0_01111111;
    localparam [CONTROLS-1:0] REG_GROUP  = 17'b00000000_1_10000000;

    string  names [0:CONTROLS-1];
    integer unknowns [0:CONTROLS-1];
    reg     core_armed = 1'b0;
    reg     reg_armed = 1'b0;
    integer samples = 0;
    integer control;

    initial begin
        names = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                  "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
                  "csr_ack", "e_bicmp_valid", "e_bireq_ready", "e_rwd_valid", "e_req_valid",
                  "w_bisnp_valid", "w_birsp_ready", "w_rwd_ready", "w_req_ready"};
        for (control = 0; control < CONTROLS; control = control + 1) begin
            unknowns[control] = 0;
        end
    end

    task sample(input [CONTROLS-1:0] group, input string clock_name);
        integer index;
        begin
            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (group[index] && controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
                    if (unknowns[index] == 0) begin
                        $display("four-state: %t, %0s edge: %0s is %b", $realtime, clock_name,
                                 names[index], controls[index]);
                    end
                    unknowns[index] = unknowns[index] + 1;
                end
            end
        end
    endtask

    // Sampled half a cycle after each rising edge of the clock that drives them
    always @(negedge core_clk) begin
        if (core_armed) begin
            samples = samples + 1;
            sample(CORE_GROUP, "core_clk");
        end
    end

    always @(negedge reg_clk) begin
        if (reg_armed) begin
            sample(REG_GROUP, "reg_clk");
        end
    end

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    reg [31:0] read_data;

    task csr_read(input [7:0] address);
        begin
            @(posedge reg_clk);
            csr_addr <= address;
            csr_we   <= 1'b0;
            csr_req  <= 1'b1;
            while (csr_ack !== 1'b1) begin
                @(posedge reg_clk);
            end
            read_data = csr_rdata;
            csr_req <= 1'b0;
            while (csr_ack !== 1'b0) begin
                @(posedge reg_clk);
            end
            $display("four-state: read 0x%h = 0x%h", address, read_data);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer failed = 0;
    reg [31:0] expected_id;

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Unknown state, clocks running
        repeat (3) @(posedge reg_clk);
        #(REG_PERIOD / 5.0);

        // Both resets for the minimum length
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        fork
            begin
                @(posedge core_clk);
                core_armed = 1'b1;
            end
            begin
                @(posedge reg_clk);
                reg_armed = 1'b1;
            end
            #(RESET_CYCLES * REG_PERIOD);
        join
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;

        // Initial credits, clear of the first edges after the release
        repeat (8) @(posedge core_clk);
        e_req_credit <= 1'b1;
        e_rwd_credit <= 1'b1;
        repeat (16) @(posedge core_clk);
        e_req_credit <= 1'b0;
        e_rwd_credit <= 1'b0;

        // Sweep and quiet time
        repeat (RUN_CYCLES) @(posedge core_clk);

        // Reads once both are over
        csr_read(ADDR_STATUS);
        if (read_data[1:0] !== 2'b11) begin
            $display("four-state: STATUS 0x%h, sweep and quiet time not over", read_data);
            failed = 1;
        end
        csr_read(ADDR_ID);
        if ($isunknown(read_data)) begin
            $display("four-state: ID read as 0x%h", read_data);
            failed = 1;
        end
        // +id=HEX: the value that ID must read, for a netlist whose revision
        // byte a metal-only change has set
        if ($value$plusargs("id=%h", expected_id)) begin
            if (read_data !== expected_id) begin
                $display("four-state: ID read as 0x%h, expected 0x%h", read_data, expected_id);
                failed = 1;
            end
            else begin
                $display("four-state: ID 0x%h as expected", read_data);
            end
        end
        repeat (8) @(posedge core_clk);

        // Verdict
        for (control = CONTROLS - 1; control >= 0; control = control - 1) begin
            if (unknowns[control] != 0) begin
                $display("four-state: %0s unknown at %0d edges, %b at the end",
                         names[control], unknowns[control], controls[control]);
                failed = 1;
            end
        end
        if (failed) begin
            $error("four-state: FAIL");
        end
        else begin
            $display("four-state: PASS %0d core_clk samples, at the end w_req_ready %b w_rwd_ready %b w_birsp_ready %b e_bireq_ready %b",
                     samples, w_req_ready, w_rwd_ready, w_birsp_ready, e_bireq_ready);
        end
        $finish;
    end

endmodule
