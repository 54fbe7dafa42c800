// ----------------------------------------------------------------------------
// fsf_csr.v : register port, configuration and event counters
// ----------------------------------------------------------------------------

module fsf_csr (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         test_mode,
    input  wire         core_reset_n,
    input  wire         csr_req,
    input  wire         csr_we,
    input  wire [7:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata,
    output wire [1:0]   cfg_slice,
    output wire [11:0]  cfg_bi_id,
    output wire [15:0]  cfg_quiet,
    output wire         inj_single,
    output wire         inj_double,
    output wire [5:0]   inj_bit_a,
    output wire [5:0]   inj_bit_b,
    input  wire         inj_applied,
    input  wire         sweep_done,
    input  wire         quiet_over,
    input  wire [5:0]   tracker_used,
    input  wire [6:0]   slots_used,
    input  wire         inc_wb_unowned,
    input  wire         inc_birsp_nomatch,
    input  wire         inc_birsp_stale,
    input  wire         inc_birsp_badid,
    input  wire         inc_birsp_quiet,
    input  wire [1:0]   inc_ecc_corrected,
    input  wire [1:0]   inc_ecc_uncorrected
);

    // The upper three bytes of ID are fixed; the low byte is the revision,
    // which fsf_metal_id drives from tie cells that a metal-only change can
    // reconnect.
    localparam [23:0] ID_PRODUCT  = 24'h46_5346;
    localparam [15:0] QUIET_RESET = 16'h0800;

    // Word addresses (byte address bits 7:2)
    localparam [5:0] ADDR_ID         = 6'h00;
    localparam [5:0] ADDR_CTRL       = 6'h01;
    localparam [5:0] ADDR_BI_ID      = 6'h02;
    localparam [5:0] ADDR_QUIET      = 6'h03;
    localparam [5:0] ADDR_STATUS     = 6'h04;
    localparam [5:0] ADDR_ERR_INJECT = 6'h05;
    localparam [5:0] ADDR_SNAPSHOT   = 6'h06;
    localparam [5:0] ADDR_COUNTER    = 6'h08;

    localparam COUNTERS = 7;

    // ------------------------------------------------------------------------
    // Handshake resets
    // ------------------------------------------------------------------------

    // Either raw reset clears the handshake flops at both ends. The core end
    // uses the top's synchronized core reset for core_rst_n.
    wire reg_rst_sync_n;
    wire core_rst_in_reg_n;
    wire reg_rst_in_core_n;
    wire reg_side_rst_n;
    wire core_side_rst_n;

    fsf_reset_sync u_reg_rst_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_sync_n)
    );

    fsf_reset_sync u_core_rst_reg_sync (
        .clk       (reg_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_in_reg_n)
    );

    fsf_reset_sync u_reg_rst_core_sync (
        .clk       (core_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_in_core_n)
    );

    assign reg_side_rst_n  = reg_rst_sync_n & core_rst_in_reg_n;
    assign core_side_rst_n = core_reset_n & reg_rst_in_core_n;

    // ------------------------------------------------------------------------
    // Register clock side
    // ------------------------------------------------------------------------

    reg         request_armed;
    reg         request_toggle;
    reg         busy;
    reg         ack;
    reg  [5:0]  access_addr;
    reg         access_write;
    reg  [17:0] access_wdata;
    reg  [31:0] rdata_out;
    reg         ack_toggle;
    reg  [31:0] read_data;
    wire        ack_toggle_sync;
    wire        start;
    wire        done;

    fsf_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_side_rst_n),
        .d     (ack_toggle),
        .q     (ack_toggle_sync)
    );

    assign start = csr_req && request_armed && !busy && !ack && reg_side_rst_n;
    assign done  = busy && (ack_toggle_sync == request_toggle);

    // The arm flag has no reset and never looks at one. It falls once csr_ack
    // has been shown to a request that is still high and rises whenever
    // csr_req is low. A request that a reset cuts before its acknowledge
    // therefore stays armed and is served again, and one that was
    // acknowledged is never taken twice, however the reset meets the edge.
    always @(posedge reg_clk) begin
        request_armed <= !csr_req || (request_armed && !ack);
    end

    always @(posedge reg_clk) begin
        if (!reg_side_rst_n) begin
            request_toggle <= 1'b0;
            busy <= 1'b0;
            ack <= 1'b0;
        end
        else begin
            if (start) begin
                request_toggle <= !request_toggle;
            end
            if (start) begin
                busy <= 1'b1;
            end
            else if (done) begin
                busy <= 1'b0;
            end
            if (done) begin
                ack <= 1'b1;
            end
            else if (!csr_req) begin
                ack <= 1'b0;
            end
        end
    end

    // Access held for the core side until the next request
    always @(posedge reg_clk) begin
        if (start) begin
            access_addr <= csr_addr[7:2];
            access_write <= csr_we;
            access_wdata <= csr_wdata[17:0];
        end
    end

    always @(posedge reg_clk) begin
        if (done) begin
            rdata_out <= read_data;
        end
    end

    assign csr_ack   = ack;
    assign csr_rdata = rdata_out;

    // ------------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------------

    wire request_toggle_sync;
    wire access;
    reg  core_side_run;

    // The core end's handshake takes its reset from this register, so the
    // synchronizer and ack_toggle always clear at the same edge. The access
    // decode is closed from the edge at which the register sees the reset,
    // which is before a request_toggle cleared by the same reset can pass
    // the synchronizer.
    always @(posedge core_clk) begin
        core_side_run <= core_side_rst_n;
    end

    fsf_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_side_run),
        .d     (request_toggle),
        .q     (request_toggle_sync)
    );

    assign access = core_side_run && (request_toggle_sync ^ ack_toggle);

    always @(posedge core_clk) begin
        if (!core_side_run) begin
            ack_toggle <= 1'b0;
        end
        else begin
            ack_toggle <= request_toggle_sync;
        end
    end

    // Write decode
    wire write_access;
    wire write_ctrl;
    wire write_bi_id;
    wire write_quiet;
    wire write_inject;
    wire write_snapshot;

    assign write_access   = access && access_write;
    assign write_ctrl     = write_access && (access_addr == ADDR_CTRL);
    assign write_bi_id    = write_access && (access_addr == ADDR_BI_ID);
    assign write_quiet    = write_access && (access_addr == ADDR_QUIET);
    assign write_inject   = write_access && (access_addr == ADDR_ERR_INJECT);
    assign write_snapshot = write_access && (access_addr == ADDR_SNAPSHOT);

    // The snapshot command is registered before it fans out to the counters
    reg copy_counters;
    reg clear_counters;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            copy_counters <= 1'b0;
            clear_counters <= 1'b0;
        end
        else begin
            copy_counters <= write_snapshot && access_wdata[0];
            clear_counters <= write_snapshot && access_wdata[1];
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg  [1:0]  slice;
    reg  [11:0] bi_id;
    reg  [15:0] quiet;
    reg  [5:0]  bit_a;
    reg  [5:0]  bit_b;
    reg         arm_single;
    reg         arm_double;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            slice <= 2'd0;
        end
        else if (write_ctrl) begin
            slice <= access_wdata[1:0];
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            bi_id <= 12'd0;
        end
        else if (write_bi_id) begin
            bi_id <= access_wdata[11:0];
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            quiet <= QUIET_RESET;
        end
        else if (write_quiet) begin
            quiet <= access_wdata[15:0];
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            bit_a <= 6'd0;
            bit_b <= 6'd0;
        end
        else if (write_inject) begin
            bit_a <= access_wdata[5:0];
            bit_b <= access_wdata[13:8];
        end
    end

    // A write in the cycle of an injection arms the next one
    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            arm_single <= 1'b0;
            arm_double <= 1'b0;
        end
        else if (write_inject) begin
            arm_single <= access_wdata[16];
            arm_double <= access_wdata[17];
        end
        else if (inj_applied) begin
            arm_single <= 1'b0;
            arm_double <= 1'b0;
        end
    end

    assign cfg_slice  = slice;
    assign cfg_bi_id  = bi_id;
    assign cfg_quiet  = quiet;
    assign inj_single = arm_single;
    assign inj_double = arm_double;
    assign inj_bit_a  = bit_a;
    assign inj_bit_b  = bit_b;

    // ------------------------------------------------------------------------
    // Event counters and snapshots
    // ------------------------------------------------------------------------

    wire [2*COUNTERS-1:0]  counter_events;
    wire [32*COUNTERS-1:0] snapshot_bus;

    assign counter_events = {inc_ecc_uncorrected,
                             inc_ecc_corrected,
                             1'b0, inc_birsp_quiet,
                             1'b0, inc_birsp_badid,
                             1'b0, inc_birsp_stale,
                             1'b0, inc_birsp_nomatch,
                             1'b0, inc_wb_unowned};

    // The counters and snapshots are clocked only in the cycles in which
    // they can change. Their reset is synchronous, so reset opens the gates.
    // The block has no scan enable, and test_mode, which is set through scan
    // shift, holds the gates open instead.
    wire snapshot_clk;

    fsf_clock_gate u_snapshot_gate (
        .clk     (core_clk),
        .enable  (!core_reset_n || copy_counters),
        .scan_en (test_mode),
        .gclk    (snapshot_clk)
    );

    // A clear keeps the events of its own cycle, so none is lost between
    // the snapshot and the cleared count. The sum is taken from two
    // incrementers, which are faster than a 32-bit adder.
    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg  [31:0] count;
            reg  [31:0] snapshot;
            reg  [31:0] count_next;
            wire [1:0]  increment;
            wire [31:0] plus_one;
            wire [31:0] plus_two;
            wire        count_clk;

            assign increment = counter_events[2*index +: 2];
            assign plus_one  = count + 32'd1;
            assign plus_two  = {count[31:1] + 31'd1, count[0]};

            always @(*) begin
                case (increment)
                    2'd0:    count_next = count;
                    2'd1:    count_next = (&count) ? count : plus_one;
                    default: count_next = (&count[31:1]) ? 32'hffff_ffff : plus_two;
                endcase
            end

            fsf_clock_gate u_count_gate (
                .clk     (core_clk),
                .enable  (!core_reset_n || clear_counters || (|increment)),
                .scan_en (test_mode),
                .gclk    (count_clk)
            );

            always @(posedge count_clk) begin
                if (!core_reset_n) begin
                    count <= 32'd0;
                end
                else if (clear_counters) begin
                    count <= {30'd0, increment};
                end
                else begin
                    count <= count_next;
                end
            end

            always @(posedge snapshot_clk) begin
                if (!core_reset_n) begin
                    snapshot <= 32'd0;
                end
                else begin
                    snapshot <= count;
                end
            end

            assign snapshot_bus[32*index +: 32] = snapshot;
        end
    endgenerate

    // Uncorrectable table error seen (STATUS[2])
    // An event in the cycle of a counter clear keeps the flag set, as the
    // count keeps the event.
    reg uncorrected_seen;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            uncorrected_seen <= 1'b0;
        end
        else begin
            uncorrected_seen <= (|inc_ecc_uncorrected) || (uncorrected_seen && !clear_counters);
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    (* keep *) wire [7:0] revision;

    fsf_metal_id u_metal_id (
        .revision (revision)
    );

    reg [31:0] read_value;

    always @(*) begin
        case (access_addr)
            ADDR_ID:         read_value = {ID_PRODUCT, revision};
            ADDR_CTRL:       read_value = {30'd0, slice};
            ADDR_BI_ID:      read_value = {20'd0, bi_id};
            ADDR_QUIET:      read_value = {16'd0, quiet};
            ADDR_STATUS:     read_value = {9'd0, slots_used, 2'd0, tracker_used, 5'd0, uncorrected_seen, quiet_over, sweep_done};
            ADDR_ERR_INJECT: read_value = {14'd0, arm_double, arm_single, 2'd0, bit_b, 2'd0, bit_a};
            ADDR_COUNTER:    read_value = snapshot_bus[31:0];
            ADDR_COUNTER + 6'd1: read_value = snapshot_bus[63:32];
            ADDR_COUNTER + 6'd2: read_value = snapshot_bus[95:64];
            ADDR_COUNTER + 6'd3: read_value = snapshot_bus[127:96];
            ADDR_COUNTER + 6'd4: read_value = snapshot_bus[159:128];
            ADDR_COUNTER + 6'd5: read_value = snapshot_bus[191:160];
            ADDR_COUNTER + 6'd6: read_value = snapshot_bus[223:192];
            default:         read_value = 32'd0;
        endcase
    end

    // Loaded with the acknowledge toggle, so it is settled long before the
    // register clock side samples it.
    always @(posedge core_clk) begin
        if (access) begin
            read_data <= read_value;
        end
    end

endmodule
