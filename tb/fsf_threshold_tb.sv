// ----------------------------------------------------------------------------
// fsf_threshold_tb.sv : w_req_ready at the serializer slot threshold
// ----------------------------------------------------------------------------
//
// w_req_ready is the AND of its conditions (Frondelite-SF Interface, section
// 2.3), one of which is that free serializer slots minus requests in flight
// are at least 10 after the edge that loads it. Reqs park on a line under
// back-invalidate, so each one holds a slot, and every other condition holds
// throughout: the lane is idle, no replay is picked and the credits are
// ample. The bench then hands over a Req alone, a Req and an RwD at one
// edge, or nothing, on both sides of the threshold, and checks w_req_ready in
// the cycle after each edge against the count of slots left.

module fsf_threshold_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int        SLOTS        = 64;
    localparam int        THRESHOLD    = 10;
    localparam int        CREDITS      = 16;
    localparam int        RETURN_DELAY = 3;
    localparam int        FIRST_CREDIT = 8;
    localparam int        OPEN_LIMIT   = 2600;
    localparam int        LATENCY      = 7;
    localparam int        SETTLE       = 12;
    localparam int        REQ          = 0;
    localparam int        RWD          = 1;
    localparam bit [1:0]  META_A       = 2'b10;
    localparam bit [3:0]  OPCODE_REQ   = 4'h1;
    localparam bit [3:0]  OPCODE_WB    = 4'h2;
    localparam bit [11:0] PARKER       = 12'h0C2;
    localparam bit [11:0] OWNER        = 12'h0C1;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real  period_ns;
    int   seed;
    real  watchdog_us;
    logic core_clk;
    logic reg_clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.111;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            watchdog_us = 40.0;
        end
        void'($urandom(seed));
    end

    initial begin
        core_clk = 0;
        #(0.5);
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        reg_clk = 0;
        #(1.3);
        forever begin
            #(4.0);
            reg_clk = ~reg_clk;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         core_rst_n;
    logic         reg_rst_n;
    logic [7:0]   scan_out;

    logic         w_req_valid;
    logic         w_req_ready;
    logic [127:0] w_req_hdr;
    logic         w_rwd_valid;
    logic         w_rwd_ready;
    logic [127:0] w_rwd_hdr;
    logic [511:0] w_rwd_data;
    logic         w_birsp_valid;
    logic         w_birsp_ready;
    logic [63:0]  w_birsp_msg;
    logic         w_bisnp_valid;
    logic [127:0] w_bisnp_hdr;

    logic         e_req_valid;
    logic         e_req_credit;
    logic [127:0] e_req_hdr;
    logic         e_rwd_valid;
    logic         e_rwd_credit;
    logic [127:0] e_rwd_hdr;
    logic [511:0] e_rwd_data;
    logic         e_bireq_valid;
    logic         e_bireq_ready;
    logic [63:0]  e_bireq_msg;
    logic         e_bicmp_valid;
    logic [15:0]  e_bicmp_msg;

    logic         csr_ack;
    logic [31:0]  csr_rdata;

    frondelite_sf dut (
        .core_clk      (core_clk),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .reg_rst_n     (reg_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .w_req_valid   (w_req_valid),
        .w_req_ready   (w_req_ready),
        .w_req_hdr     (w_req_hdr),
        .w_rwd_valid   (w_rwd_valid),
        .w_rwd_ready   (w_rwd_ready),
        .w_rwd_hdr     (w_rwd_hdr),
        .w_rwd_data    (w_rwd_data),
        .w_birsp_valid (w_birsp_valid),
        .w_birsp_ready (w_birsp_ready),
        .w_birsp_msg   (w_birsp_msg),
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
        .e_bireq_valid (e_bireq_valid),
        .e_bireq_ready (e_bireq_ready),
        .e_bireq_msg   (e_bireq_msg),
        .e_bicmp_valid (e_bicmp_valid),
        .e_bicmp_ready (1'b1),
        .e_bicmp_msg   (e_bicmp_msg),
        .csr_req       (1'b0),
        .csr_we        (1'b0),
        .csr_addr      (8'h00),
        .csr_wdata     (32'h0),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    int         edge_count;
    int         release_edge;
    bit         released;
    int         error_count;

    bit [127:0] sent_hdr    [$];
    bit [511:0] sent_data   [$];
    int         sent_kind   [$];
    int         accept_edge [$];
    int         east_edge   [$];
    int         waiting     [2][$];
    int         accepted    [2][$];
    int         east_count  [2];

    bit [1:0]   ready_log   [int];
    bit [127:0] snoops      [$];
    bit [15:0]  completions [$];
    bit         bireq_pending;
    bit         birsp_pending;

    int         granted     [2];
    int         owed        [2];
    bit [RETURN_DELAY-1:0] returning [2];
    bit         took        [2];
    bit         credit_next [2];

    initial begin
        core_rst_n    = 0;
        reg_rst_n     = 0;
        w_req_valid   = 0;
        w_req_hdr     = '0;
        w_rwd_valid   = 0;
        w_rwd_hdr     = '0;
        w_rwd_data    = '0;
        w_birsp_valid = 0;
        w_birsp_msg   = '0;
        e_bireq_valid = 0;
        e_bireq_msg   = '0;
        e_req_credit  = 0;
        e_rwd_credit  = 0;
        edge_count    = 0;
        release_edge  = 0;
        released      = 0;
        error_count   = 0;
        bireq_pending = 0;
        birsp_pending = 0;
        for (int kind = 0; kind < 2; kind++) begin
            east_count[kind] = 0;
            granted[kind]    = 0;
            owed[kind]       = 0;
            returning[kind]  = '0;
        end
    end

    function automatic void fail(string text);
        error_count++;
        $display("ERROR: edge %0d: %s", edge_count - release_edge, text);
    endfunction

    function automatic string kind_name(int kind);
        return kind == REQ ? "Req" : "RwD";
    endfunction

    // ------------------------------------------------------------------------
    // Messages
    // ------------------------------------------------------------------------

    function automatic bit [45:0] make_line(int bank, int set, bit [32:0] tag);
        return {tag, 8'(set), 3'(bank), 2'b00};
    endfunction

    // bits 127:64 are carried unchanged, so they hold the sequence number
    function automatic int send(int kind, bit [45:0] line, bit [11:0] requester);
        int         seq;
        bit [127:0] hdr;
        bit [511:0] data;
        seq         = sent_hdr.size();
        hdr         = '0;
        hdr[3:0]    = kind == REQ ? OPCODE_REQ : OPCODE_WB;
        hdr[5:4]    = META_A;
        hdr[51:6]   = line;
        hdr[63:52]  = requester;
        hdr[95:64]  = 32'(seq);
        hdr[127:96] = $urandom();
        data        = '0;
        if (kind == RWD) begin
            for (int word = 0; word < 16; word++) begin
                data[32 * word +: 32] = $urandom();
            end
        end
        sent_hdr.push_back(hdr);
        sent_data.push_back(data);
        sent_kind.push_back(kind);
        accept_edge.push_back(-1);
        east_edge.push_back(-1);
        waiting[kind].push_back(seq);
        return seq;
    endfunction

    // ------------------------------------------------------------------------
    // East receiver
    // ------------------------------------------------------------------------

    // Each class leaves east in the order it was taken west, unchanged, and
    // a message that did not park leaves 7 cycles after its handshake.
    function automatic void take_east(int kind, bit [127:0] hdr, bit [511:0] data);
        int seq;
        if (east_count[kind] >= granted[kind]) begin
            fail($sformatf("east %s without a credit", kind_name(kind)));
        end
        if (east_count[kind] >= accepted[kind].size()) begin
            fail($sformatf("east %s that was never taken west", kind_name(kind)));
            return;
        end
        seq = accepted[kind][east_count[kind]];
        east_count[kind]++;
        east_edge[seq] = edge_count;
        if (hdr !== sent_hdr[seq]) begin
            fail($sformatf("east %s header %h, expected message %0d, %h", kind_name(kind), hdr, seq,
                           sent_hdr[seq]));
        end
        if (kind == RWD && data !== sent_data[seq]) begin
            fail($sformatf("east RwD data of message %0d changed", seq));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Edge monitor and drivers
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        edge_count++;
        if (!released && core_rst_n === 1'b1) begin
            released     = 1;
            release_edge = edge_count;
        end
        took[REQ] = 0;
        took[RWD] = 0;

        if (released) begin
            ready_log[edge_count] = {w_rwd_ready, w_req_ready};
            if ($isunknown({w_req_ready, w_rwd_ready, w_birsp_ready, e_bireq_ready})) begin
                fail("a ready output is unknown");
            end
            if ($isunknown({e_req_valid, e_rwd_valid, w_bisnp_valid, e_bicmp_valid})) begin
                fail("a valid output is unknown");
            end
            if (e_req_valid === 1'b1 && e_rwd_valid === 1'b1) begin
                fail("e_req_valid and e_rwd_valid in the same cycle");
            end
            if (e_req_valid === 1'b1) begin
                took[REQ] = 1;
                take_east(REQ, e_req_hdr, '0);
            end
            if (e_rwd_valid === 1'b1) begin
                took[RWD] = 1;
                take_east(RWD, e_rwd_hdr, e_rwd_data);
            end
            if (w_bisnp_valid === 1'b1) begin
                snoops.push_back(w_bisnp_hdr);
            end
            if (e_bicmp_valid === 1'b1) begin
                completions.push_back(e_bicmp_msg);
            end
            granted[REQ] += int'(e_req_credit === 1'b1);
            granted[RWD] += int'(e_rwd_credit === 1'b1);

            // west and BI request handshakes
            if (w_req_valid === 1'b1 && w_req_ready === 1'b1) begin
                accept_edge[waiting[REQ][0]] = edge_count;
                accepted[REQ].push_back(waiting[REQ].pop_front());
            end
            if (w_rwd_valid === 1'b1 && w_rwd_ready === 1'b1) begin
                accept_edge[waiting[RWD][0]] = edge_count;
                accepted[RWD].push_back(waiting[RWD].pop_front());
            end
            if (w_birsp_valid === 1'b1 && w_birsp_ready === 1'b1) begin
                birsp_pending = 0;
            end
            if (e_bireq_valid === 1'b1 && e_bireq_ready === 1'b1) begin
                bireq_pending = 0;
            end
        end

        // Every credit goes back 3 cycles after the cycle that follows its
        // take. The initial credits go after the first edges that can lose
        // them.
        for (int kind = 0; kind < 2; kind++) begin
            if (released && edge_count == release_edge + FIRST_CREDIT) begin
                owed[kind] += CREDITS;
            end
            owed[kind]        += int'(returning[kind][RETURN_DELAY-1]);
            returning[kind]    = {returning[kind][RETURN_DELAY-2:0], took[kind]};
            credit_next[kind]  = owed[kind] > 0;
            owed[kind]        -= int'(credit_next[kind]);
        end
        e_req_credit <= credit_next[REQ];
        e_rwd_credit <= credit_next[RWD];

        // what the next cycle offers
        w_req_valid   <= released && waiting[REQ].size() > 0;
        w_rwd_valid   <= released && waiting[RWD].size() > 0;
        w_birsp_valid <= birsp_pending;
        e_bireq_valid <= bireq_pending;
        if (waiting[REQ].size() > 0) begin
            w_req_hdr <= sent_hdr[waiting[REQ][0]];
        end
        if (waiting[RWD].size() > 0) begin
            w_rwd_hdr  <= sent_hdr[waiting[RWD][0]];
            w_rwd_data <= sent_data[waiting[RWD][0]];
        end
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    task automatic cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    function automatic int now();
        return edge_count - release_edge;
    endfunction

    task automatic wait_open();
        while (!(w_req_ready === 1'b1 && w_rwd_ready === 1'b1) && now() < OPEN_LIMIT) begin
            cycles(1);
        end
        if (now() >= OPEN_LIMIT) begin
            fail($sformatf("ports not open %0d cycles after core reset", OPEN_LIMIT));
        end
    endtask

    task automatic wait_taken(int seq, int limit, string what);
        int waited;
        waited = 0;
        while (accept_edge[seq] < 0 && waited < limit) begin
            cycles(1);
            waited++;
        end
        if (accept_edge[seq] < 0) begin
            fail($sformatf("%s: message %0d not taken west in %0d cycles", what, seq, limit));
        end
    endtask

    task automatic wait_east(int seq, int limit, string what);
        int waited;
        waited = 0;
        while (east_edge[seq] < 0 && waited < limit) begin
            cycles(1);
            waited++;
        end
        if (east_edge[seq] < 0) begin
            fail($sformatf("%s: message %0d not forwarded east in %0d cycles", what, seq, limit));
        end
    endtask

    // the BI request for a line, and the BITag of its BISnp
    task automatic back_invalidate(bit [45:0] line, bit [15:0] tag, output bit [11:0] bitag);
        int first;
        int waited;
        first         = snoops.size();
        e_bireq_msg   = {tag, 2'b00, line};
        bireq_pending = 1;
        waited        = 0;
        while (snoops.size() == first && waited < 40) begin
            cycles(1);
            waited++;
        end
        bitag = '0;
        if (snoops.size() == first) begin
            fail($sformatf("no BISnp 40 cycles after the BI request for tag %h", tag));
        end
        else if (snoops[first][51:8] != line[45:2]) begin
            fail($sformatf("BISnp for line %h, expected %h", snoops[first][51:8], line[45:2]));
        end
        else begin
            bitag = snoops[first][75:64];
        end
    endtask

    // the host's BIRsp, then the completion and every parked Req east
    task automatic answer(bit [11:0] bitag, bit [15:0] tag, int last_parked, string what);
        int first;
        int waited;
        first         = completions.size();
        w_birsp_msg   = {36'd0, bitag, 12'h000, 4'h0};
        birsp_pending = 1;
        wait_east(last_parked, 400, what);
        waited = 0;
        while (completions.size() == first && waited < 100) begin
            cycles(1);
            waited++;
        end
        if (completions.size() == first) begin
            fail($sformatf("%s: no completion", what));
        end
        else if (completions[first] != tag) begin
            fail($sformatf("%s: completion for tag %h, expected %h", what, completions[first], tag));
        end
    endtask

    // Reqs park on the line until COUNT are parked, and none leaves east
    task automatic park(bit [45:0] line, int count, string what);
        int first;
        int last;
        int east_before;
        east_before = east_count[REQ];
        first       = sent_hdr.size();
        for (int i = 0; i < count; i++) begin
            last = send(REQ, line, PARKER);
        end
        wait_taken(last, 20 * count, what);
        cycles(SETTLE);
        if (east_count[REQ] != east_before) begin
            fail($sformatf("%s: %0d Reqs left east, expected all to park", what, east_count[REQ] - east_before));
        end
    endtask

    // with nothing handed over, w_req_ready shows whether the slots left are
    // at least the threshold
    task automatic expect_idle(int parked, string what);
        bit expected;
        cycles(2);
        expected = SLOTS - parked >= THRESHOLD;
        for (int i = 0; i < 4; i++) begin
            cycles(1);
            if (ready_log[edge_count - 1][0] != expected) begin
                fail($sformatf("%s: w_req_ready %0d with %0d slots left and nothing handed over, expected %0d",
                               what, !expected, SLOTS - parked, expected));
                break;
            end
        end
        $display("slot-threshold: %s: %0d slots left, nothing handed over, w_req_ready %0d", what,
                 SLOTS - parked, ready_log[edge_count - 1][0]);
    endtask

    // A Req for the parked line, and an RwD for the owned line when asked,
    // are offered in the same cycle. Both must be taken at the first edge,
    // and w_req_ready in the next cycle shows whether the slots left after
    // that edge are at least the threshold. The Req parks and the RwD
    // leaves east after 7 cycles.
    task automatic hand_over(bit [45:0] line, bit [45:0] owned, bit with_rwd, int parked, string what);
        int    sent;
        int    req;
        int    rwd;
        int    left;
        bit    expected;
        string text;
        left = SLOTS - parked - (with_rwd ? 2 : 1);
        text = $sformatf("%s: %s with %0d parked", what, with_rwd ? "a Req and an RwD" : "a Req alone", parked);
        sent = edge_count;
        req  = send(REQ, line, PARKER);
        rwd  = with_rwd ? send(RWD, owned, OWNER) : -1;
        wait_taken(req, 4, text);
        if (with_rwd) begin
            wait_taken(rwd, 4, text);
            if (accept_edge[rwd] != accept_edge[req]) begin
                fail($sformatf("%s: the RwD was taken at edge %0d and the Req at %0d", text,
                               accept_edge[rwd] - release_edge, accept_edge[req] - release_edge));
            end
        end
        if (accept_edge[req] < 0) begin
            return;
        end
        // offered from the first or second edge after the send, depending
        // on whether the monitor ran before it at the send's edge
        if (accept_edge[req] - sent > 2) begin
            fail($sformatf("%s: the Req waited %0d cycles for w_req_ready", text, accept_edge[req] - sent - 2));
        end
        cycles(2);
        expected = left >= THRESHOLD;
        if (ready_log[accept_edge[req] + 1][0] != expected) begin
            fail($sformatf("%s: w_req_ready %0d after the edge, with %0d slots left, expected %0d", text,
                           !expected, left, expected));
        end
        $display("slot-threshold: %s: %0d slots left after the edge, w_req_ready %0d", text, left,
                 ready_log[accept_edge[req] + 1][0]);
        if (with_rwd) begin
            wait_east(rwd, LATENCY + 2, text);
            if (east_edge[rwd] >= 0 && east_edge[rwd] - accept_edge[rwd] != LATENCY) begin
                fail($sformatf("%s: the RwD took %0d cycles, expected %0d", text,
                               east_edge[rwd] - accept_edge[rwd], LATENCY));
            end
        end
        cycles(SETTLE);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        bit [45:0] owned;
        bit [45:0] line_a;
        bit [45:0] line_b;
        bit [11:0] bitag;
        int        seq;
        int        waiting_req;
        int        passing_rwd;
        #(0.1);
        $display("slot-threshold: period %0.3f ns, %0d slots, Reqs need %0d left", period_ns, SLOTS, THRESHOLD);

        // both resets for 5 reg_clk cycles, released between core_clk edges
        #(5 * 8.0);
        @(negedge core_clk);
        core_rst_n = 1;
        reg_rst_n  = 1;
        @(posedge core_clk);
        wait_open();
        $display("slot-threshold: ports open %0d cycles after core reset", now());

        // the owner of the RwDs takes its line
        owned = make_line(6, 80, {32'($urandom()), 1'b0});
        seq   = send(REQ, owned, OWNER);
        wait_east(seq, 20, "owned line");
        if (east_edge[seq] >= 0 && east_edge[seq] - accept_edge[seq] != LATENCY) begin
            fail($sformatf("owned line: the Req took %0d cycles, expected %0d", east_edge[seq] - accept_edge[seq],
                           LATENCY));
        end
        cycles(SETTLE);

        // A Req alone at the threshold, and nothing handed over
        line_a = make_line(5, 81, {32'($urandom()), 1'b0});
        back_invalidate(line_a, 16'hA001, bitag);
        park(line_a, 52, "Req alone");
        expect_idle(52, "Req alone");
        hand_over(line_a, owned, 0, 52, "Req alone");
        hand_over(line_a, owned, 0, 53, "Req alone");
        expect_idle(54, "Req alone");
        hand_over(line_a, owned, 0, 54, "Req alone");
        expect_idle(55, "Req alone");

        // with 9 left a Req waits and a write-back still passes
        waiting_req = send(REQ, line_a, PARKER);
        passing_rwd = send(RWD, owned, OWNER);
        wait_east(passing_rwd, 20, "9 slots left, write-back");
        cycles(SETTLE);
        if (accept_edge[waiting_req] >= 0) begin
            fail("9 slots left: a Req was taken");
        end

        // the answer replays the parked Reqs in order and takes the waiting one
        answer(bitag, 16'hA001, waiting_req, "Req alone, answer");
        cycles(SETTLE);
        expect_idle(0, "Req alone, drained");

        // A Req and an RwD at one edge at the threshold
        line_b = make_line(3, 82, {32'($urandom()), 1'b0});
        back_invalidate(line_b, 16'hB002, bitag);
        park(line_b, 51, "Req and RwD");
        expect_idle(51, "Req and RwD");
        hand_over(line_b, owned, 1, 51, "Req and RwD");
        hand_over(line_b, owned, 1, 52, "Req and RwD");
        hand_over(line_b, owned, 1, 53, "Req and RwD");
        expect_idle(54, "Req and RwD");
        seq = accepted[REQ][accepted[REQ].size() - 1];
        answer(bitag, 16'hB002, seq, "Req and RwD, answer");
        cycles(SETTLE);
        expect_idle(0, "Req and RwD, drained");

        // everything taken west has left east
        for (int kind = 0; kind < 2; kind++) begin
            $display("slot-threshold: %0d %s messages taken west, %0d east", accepted[kind].size(), kind_name(kind),
                     east_count[kind]);
            if (waiting[kind].size() != 0 || east_count[kind] != accepted[kind].size()) begin
                fail($sformatf("%s: %0d waiting west and %0d of %0d east at the end", kind_name(kind),
                               waiting[kind].size(), east_count[kind], accepted[kind].size()));
            end
        end

        if (error_count == 0) begin
            $display("BENCH PASS");
        end
        else begin
            $display("BENCH FAIL");
            $error("%0d errors", error_count);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #(0.2);
        #(watchdog_us * 1000.0);
        $display("ERROR: watchdog expired after %0.1f us", watchdog_us);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
    end

endmodule
