// ----------------------------------------------------------------------------
// fsf_bank_buffer_env.sv : one bank in its lane, for the buffer proof
// ----------------------------------------------------------------------------

module fsf_bank_buffer_env (
    input wire         clk,
    input wire         rst_n,
    input wire         issue,
    input wire [7:0]   l1_set,
    input wire [32:0]  l1_tag,
    input wire         e5_write,
    input wire [7:0]   e5_set,
    input wire         e5_way,
    input wire [56:0]  e5_data,
    input wire [63:0]  e5_flip
);

    wire        init_done;
    wire        room;
    wire [1:0]  l4_hit;
    wire [1:0]  l4_way_valid;
    wire [32:0] l4_tag0;
    wire [32:0] l4_tag1;
    wire [1:0]  l4_state0;
    wire [1:0]  l4_state1;
    wire [11:0] l4_rid0;
    wire [11:0] l4_rid1;
    wire [1:0]  l4_ecc_single;
    wire [1:0]  l4_ecc_double;

    // ------------------------------------------------------------------------
    // Lane stages of this bank
    // ------------------------------------------------------------------------

    // The ingress loads L1 with the bank it issues to, and the checker
    // carries that bank with the valid bit to E5, all in the core reset.
    reg l1_valid;
    reg l2_valid;
    reg l3_valid;
    reg l4_valid;
    reg e5_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            l4_valid <= 1'b0;
            e5_valid <= 1'b0;
        end
        else begin
            l1_valid <= issue;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            l4_valid <= l3_valid;
            e5_valid <= l4_valid;
        end
    end

    // The bound holds in the functional mode only, because nothing drains
    // while scan_en is 1.
    fsf_bank u_bank (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .init_done     (init_done),
        .room          (room),
        .issue         (issue),
        .l1_valid      (l1_valid),
        .l1_set        (l1_set),
        .l1_tag        (l1_tag),
        .l4_hit        (l4_hit),
        .l4_valid      (l4_way_valid),
        .l4_tag0       (l4_tag0),
        .l4_tag1       (l4_tag1),
        .l4_state0     (l4_state0),
        .l4_state1     (l4_state1),
        .l4_rid0       (l4_rid0),
        .l4_rid1       (l4_rid1),
        .l4_ecc_single (l4_ecc_single),
        .l4_ecc_double (l4_ecc_double),
        .e5_valid      (e5_valid),
        .e5_write      (e5_write),
        .e5_set        (e5_set),
        .e5_way        (e5_way),
        .e5_data       (e5_data),
        .e5_flip       (e5_flip)
    );

    // ------------------------------------------------------------------------
    // Arbiter rules
    // ------------------------------------------------------------------------

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // The first cycle is in reset, as the registers start unknown. The ports
    // open only after every bank has swept, so a bank is never sent a lookup
    // before its own sweep is done.
    always @* begin
        if (!started) begin
            assume (!rst_n);
        end
        if (issue) begin
            assume (room && init_done);
        end
    end

    // ------------------------------------------------------------------------
    // Buffer bound
    // ------------------------------------------------------------------------

    // no write arrives at a full buffer
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(u_bank.push && &u_bank.shifted_valid));
        end
    end

    // The reservation count is the bank's lookups in L1 to E5 plus its
    // buffered writes, which is the step that the bound's derivation rests on.
    wire [2:0] in_lane = l1_valid + l2_valid + l3_valid + l4_valid + e5_valid;

    always @(posedge clk) begin
        if (rst_n && started) begin
            assert (u_bank.count == in_lane + $countones(u_bank.entry_valid));
            assert (u_bank.count <= 3'd4);
        end
    end

endmodule
