// ----------------------------------------------------------------------------
// scan_shift_tb.sv : random pattern through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam integer CHAINS = 8;
    localparam integer MARGIN = 64;
    localparam integer PATTERN = LONGEST + MARGIN;
    localparam integer CYCLES = 2 * LONGEST + MARGIN + 1;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg          clk = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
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

    // 100 MHz shift clock on both domains
    always #5 clk = ~clk;

    frondelite_sf dut (
        .core_clk      (clk),
        .reg_clk       (clk),
        .core_rst_n    (1'b1),
        .reg_rst_n     (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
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
        .w_bisnp_ready (1'b0),
        .w_bisnp_hdr   (w_bisnp_hdr),
        .e_req_valid   (e_req_valid),
        .e_req_credit  (1'b0),
        .e_req_hdr     (e_req_hdr),
        .e_rwd_valid   (e_rwd_valid),
        .e_rwd_credit  (1'b0),
        .e_rwd_hdr     (e_rwd_hdr),
        .e_rwd_data    (e_rwd_data),
        .e_bireq_valid (1'b0),
        .e_bireq_ready (e_bireq_ready),
        .e_bireq_msg   (64'd0),
        .e_bicmp_valid (e_bicmp_valid),
        .e_bicmp_ready (1'b0),
        .e_bicmp_msg   (e_bicmp_msg),
        .csr_req       (1'b0),
        .csr_we        (1'b0),
        .csr_addr      (8'd0),
        .csr_wdata     (32'd0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    reg [PATTERN-1:0] pattern [0:CHAINS-1];
    integer           misses [0:CHAINS-1];
    integer           seed = 1;
    integer           draw;
    integer           macro_accesses = 0;
    integer           failed = 0;
    integer           cycle;
    integer           chain;
    integer           position;
    integer           bit_index;
    reg               expected;

    // Inputs change and outputs are read at the falling edge, half a cycle
    // clear of the rising edge that shifts.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        draw = seed;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            misses[chain] = 0;
            for (bit_index = 0; bit_index < PATTERN; bit_index = bit_index + 1) begin
                pattern[chain][bit_index] = $random(draw);
            end
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = cycle - CHAIN_LENGTH[chain];
                if (position >= 0 && position < CHAIN_LENGTH[chain] + MARGIN) begin
                    expected = pattern[chain][position] ^ CHAIN_INVERTED[chain];
                    if (scan_out[chain] !== expected) begin
                        if (misses[chain] == 0) begin
                            $display("scan-shift: chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                                     chain, cycle, position, scan_out[chain], expected);
                        end
                        misses[chain] = misses[chain] + 1;
                    end
                end
                if (cycle < CHAIN_LENGTH[chain] + MARGIN) begin
                    scan_in[chain] = pattern[chain][cycle];
                end
                else begin
                    scan_in[chain] = 1'b0;
                end
            end

            if (macro_enable !== {MACROS{1'b0}}) begin
                if (macro_accesses == 0) begin
                    $display("scan-shift: cycle %0d: macro chip enables %b", cycle, macro_enable);
                end
                macro_accesses = macro_accesses + 1;
            end
        end

        // Verdict
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan-shift: chain %0d length %0d inverted %0d bits %0d misses %0d",
                     chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain],
                     CHAIN_LENGTH[chain] + MARGIN, misses[chain]);
            if (misses[chain] != 0) begin
                failed = 1;
            end
        end
        if (macro_accesses != 0) begin
            $display("scan-shift: macro chip enable not 0 in %0d cycles", macro_accesses);
            failed = 1;
        end
        if (failed) begin
            $error("scan-shift: FAIL");
        end
        else begin
            $display("scan-shift: PASS %0d chains, %0d cycles, seed %0d", CHAINS, CYCLES, seed);
        end
        $finish;
    end

endmodule
