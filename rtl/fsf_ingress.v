// ----------------------------------------------------------------------------
// fsf_ingress.v : west skid registers and lookup arbiter
// ----------------------------------------------------------------------------

module fsf_ingress #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // west channels
    input  wire                     w_req_valid,
    output reg                      w_req_ready,
    input  wire [127:0]             w_req_hdr,
    input  wire                     w_rwd_valid,
    output reg                      w_rwd_ready,
    input  wire [127:0]             w_rwd_hdr,
    input  wire [511:0]             w_rwd_data,
    input  wire                     w_birsp_valid,
    output reg                      w_birsp_ready,
    input  wire [63:0]              w_birsp_msg,

    // start-up
    input  wire [7:0]               bank_init_done,
    input  wire [15:0]              cfg_quiet,
    output reg                      sweep_done,
    output reg                      quiet_over,

    // east credits
    input  wire [7:0]               req_credits,
    input  wire [7:0]               rwd_credits,
    input  wire                     e_req_credit,
    input  wire                     e_rwd_credit,
    input  wire                     req_credit_give,
    input  wire                     rwd_credit_give,
    output wire [1:0]               req_credit_take,
    output wire [1:0]               rwd_credit_take,
    output wire                     replay_req_credit_ok,
    output wire                     replay_rwd_credit_ok,
    input  wire                     replay_req_issue,
    input  wire                     replay_rwd_issue,
    input  wire                     replay_req_picked,
    input  wire                     replay_rwd_picked,

    // serializer room
    input  wire                     lane_release,

    // replay head
    input  wire                     head_ready,
    input  wire                     head_rwd,
    input  wire                     head_from_wait,
    input  wire [5:0]               head_entry,
    input  wire [127:0]             head_hdr,
    input  wire [511:0]             head_data,
    output wire                     head_take,

    // BIRsp classification
    output wire                     birsp_valid,
    output wire [63:0]              birsp_msg,
    output wire [TRACKER_DEPTH-1:0] birsp_select,
    input  wire                     birsp_lane,
    input  wire                     birsp_consume,
    input  wire [43:0]              birsp_line,
    output wire                     birsp_take,

    // tracker match
    output wire                     load_lookup,
    output wire                     load_birsp,
    output wire [43:0]              cand_line,
    output wire                     cand_replay,
    output wire                     cand_from_wait,
    output wire [5:0]               cand_source,

    // banks
    input  wire [7:0]               bank_room,
    output wire [7:0]               bank_issue,
    output wire [7:0]               bank_l1_valid,

    // L1 register
    output reg                      l1_valid,
    output reg                      l1_rwd,
    output reg                      l1_birsp,
    output reg                      l1_replay,
    output reg                      l1_from_wait,
    output reg  [5:0]               l1_source,
    output reg  [127:0]             l1_hdr,
    output reg  [511:0]             l1_data
);

    // ------------------------------------------------------------------------
    // Skid registers
    // ------------------------------------------------------------------------

    wire                     req_push;
    wire                     rwd_push;
    wire                     birsp_push;
    wire                     req_pop;
    wire                     rwd_pop;
    wire                     birsp_pop;
    wire                     req_valid;
    wire                     rwd_valid;
    wire [127:0]             req_hdr;
    wire [127:0]             rwd_hdr;
    wire [511:0]             rwd_data;
    wire                     req_room;
    wire                     rwd_room;
    wire                     birsp_room;
    reg  [TRACKER_DEPTH-1:0] birsp_decoded;
    integer i;

    assign req_push = w_req_valid && w_req_ready;
    assign rwd_push = w_rwd_valid && w_rwd_ready;
    assign birsp_push = w_birsp_valid && w_birsp_ready;

    fsf_skid #(
        .WIDTH (128)
    ) u_req_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (req_push),
        .push_data  (w_req_hdr),
        .pop        (req_pop),
        .head_valid (req_valid),
        .head_data  (req_hdr),
        .room_next  (req_room)
    );

    fsf_skid #(
        .WIDTH (640)
    ) u_rwd_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (rwd_push),
        .push_data  ({w_rwd_data, w_rwd_hdr}),
        .pop        (rwd_pop),
        .head_valid (rwd_valid),
        .head_data  ({rwd_data, rwd_hdr}),
        .room_next  (rwd_room)
    );

    // the BITag index is decoded on the way in, off the arbitration path
    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            birsp_decoded[i] = w_birsp_msg[21:16] == i[5:0];
        end
    end

    fsf_skid #(
        .WIDTH (TRACKER_DEPTH + 64)
    ) u_birsp_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (birsp_push),
        .push_data  ({birsp_decoded, w_birsp_msg}),
        .pop        (birsp_pop),
        .head_valid (birsp_valid),
        .head_data  ({birsp_select, birsp_msg}),
        .room_next  (birsp_room)
    );

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    wire [2:0]   birsp_bank;
    wire         birsp_bid;
    wire         host_rwd;
    wire [127:0] cand_hdr;
    wire [2:0]   cand_bank;
    wire         cand_valid;
    wire         lookup_bid;
    wire         grant_replay;
    wire         grant_req;
    wire         grant_rwd;
    wire [2:0]   winner_bank;
    reg          last_rwd;

    // The candidate for the match is chosen without the bank room, so the
    // compare starts from registers. If its bank is full the lane idles.
    assign host_rwd = rwd_valid && (!req_valid || !last_rwd);
    assign cand_hdr = head_ready ? head_hdr : (host_rwd ? rwd_hdr : req_hdr);
    assign cand_valid = head_ready || req_valid || rwd_valid;
    assign cand_bank = cand_hdr[10:8];
    assign cand_line = cand_hdr[51:8];
    assign cand_replay = head_ready;
    assign cand_from_wait = head_from_wait;
    assign cand_source = head_entry;

    assign birsp_bank = birsp_line[2:0];
    assign birsp_bid = birsp_lane && bank_room[birsp_bank];
    assign lookup_bid = cand_valid && bank_room[cand_bank];

    assign grant_replay = !birsp_bid && lookup_bid && head_ready;
    assign grant_rwd = !birsp_bid && lookup_bid && !head_ready && host_rwd;
    assign grant_req = !birsp_bid && lookup_bid && !head_ready && !host_rwd;

    assign load_birsp = birsp_bid;
    assign load_lookup = !birsp_bid && lookup_bid;
    assign birsp_take = birsp_bid;
    assign head_take = grant_replay;
    assign req_pop = grant_req;
    assign rwd_pop = grant_rwd;
    assign birsp_pop = birsp_bid || birsp_consume;

    assign winner_bank = birsp_bid ? birsp_bank : cand_bank;
    assign bank_issue = (birsp_bid || lookup_bid) ? ({7'd0, 1'b1} << winner_bank) : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_rwd <= 1'b0;
        end
        else if (grant_req || grant_rwd) begin
            last_rwd <= grant_rwd;
        end
    end

    // ------------------------------------------------------------------------
    // L1 register
    // ------------------------------------------------------------------------

    wire  l1_hdr_clk;
    wire  l1_data_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
        end
        else begin
            l1_valid <= load_birsp || load_lookup;
        end
    end

    always @(posedge clk) begin
        l1_rwd <= grant_rwd || (grant_replay && head_rwd);
        l1_birsp <= load_birsp;
        l1_replay <= grant_replay;
        l1_from_wait <= head_from_wait;
        l1_source <= head_entry;
    end

    fsf_clock_gate u_l1_hdr_gate (
        .clk     (clk),
        .enable  (load_birsp || load_lookup),
        .scan_en (scan_en),
        .gclk    (l1_hdr_clk)
    );

    fsf_clock_gate u_l1_data_gate (
        .clk     (clk),
        .enable  (grant_rwd || (grant_replay && head_rwd)),
        .scan_en (scan_en),
        .gclk    (l1_data_clk)
    );

    // a BIRsp carries only the entry's line, in the address field
    always @(posedge l1_hdr_clk) begin
        l1_hdr <= {cand_hdr[127:52], load_birsp ? birsp_line : cand_line, cand_hdr[7:0]};
    end

    // replay data comes straight from the replay buffer read one cycle before
    always @(posedge l1_data_clk) begin
        l1_data <= head_ready ? head_data : rwd_data;
    end

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank_valid
            assign bank_l1_valid[bank] = l1_valid && l1_hdr[10:8] == bank;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sweep and quiet time
    // ------------------------------------------------------------------------

    reg  [15:0] quiet_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
            quiet_over <= 1'b0;
            quiet_count <= 16'd0;
        end
        else begin
            sweep_done <= &bank_init_done;
            if (!quiet_over) begin
                quiet_count <= quiet_count + 16'd1;
                quiet_over <= quiet_count >= cfg_quiet;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credits and serializer room
    // ------------------------------------------------------------------------

    wire [8:0] req_credit_base;
    wire [8:0] rwd_credit_base;
    wire [1:0] req_take;
    wire [1:0] rwd_take;
    wire       req_credit_ok;
    wire       rwd_credit_ok;
    wire [6:0] headroom_base;
    wire [1:0] pushes;
    wire       headroom_ok;
    wire       req_headroom_ok;
    reg  [6:0] headroom;

    assign req_take = {1'b0, req_push} + {1'b0, replay_req_issue};
    assign rwd_take = {1'b0, rwd_push} + {1'b0, replay_rwd_issue};
    assign req_credit_take = req_take;
    assign rwd_credit_take = rwd_take;

    // a replay leaves one credit for a west handshake at the same edge
    assign replay_req_credit_ok = req_credits > {7'd0, w_req_ready};
    assign replay_rwd_credit_ok = rwd_credits > {7'd0, w_rwd_ready};

    // A picked replay that can't take its credit closes the west channel of
    // its class until it loads. Otherwise a host that offers a message in
    // every cycle takes each returned credit first, and with one credit the
    // counter never exceeds the ready.
    wire req_replay_waits;
    wire rwd_replay_waits;

    assign req_replay_waits = replay_req_picked && !replay_req_credit_ok;
    assign rwd_replay_waits = replay_rwd_picked && !replay_rwd_credit_ok;

    // Credits after this edge must stay above zero. The thresholds come from
    // registers and the late single-bit terms only choose among them.
    assign req_credit_base = {1'b0, req_credits} + {8'd0, req_credit_give};
    assign rwd_credit_base = {1'b0, rwd_credits} + {8'd0, rwd_credit_give};

    assign req_credit_ok = (req_take == 2'd0) ? (e_req_credit || req_credit_base >= 9'd1)
                         : (req_take == 2'd1) ? (e_req_credit ? req_credit_base >= 9'd1 : req_credit_base >= 9'd2)
                         : (e_req_credit ? req_credit_base >= 9'd2 : req_credit_base >= 9'd3);
    assign rwd_credit_ok = (rwd_take == 2'd0) ? (e_rwd_credit || rwd_credit_base >= 9'd1)
                         : (rwd_take == 2'd1) ? (e_rwd_credit ? rwd_credit_base >= 9'd1 : rwd_credit_base >= 9'd2)
                         : (e_rwd_credit ? rwd_credit_base >= 9'd2 : rwd_credit_base >= 9'd3);

    // Free slots minus requests in W0..E5. Both channels may hand over one
    // more at the next edge, so two are kept in hand.
    assign headroom_base = headroom + {6'd0, lane_release};
    assign pushes = {1'b0, req_push} + {1'b0, rwd_push};
    assign headroom_ok = (pushes == 2'd0) ? headroom_base >= 7'd2
                       : (pushes == 2'd1) ? headroom_base >= 7'd3
                       : headroom_base >= 7'd4;

    // Reqs leave the last 8 slots to write-backs, which park only behind an
    // answered entry, so parked Reqs can never block the write-back that
    // their BIRsp waits for.
    assign req_headroom_ok = (pushes == 2'd0) ? headroom_base >= 7'd10
                           : (pushes == 2'd1) ? headroom_base >= 7'd11
                           : headroom_base >= 7'd12;

    always @(posedge clk) begin
        if (!rst_n) begin
            headroom <= 7'd64;
        end
        else begin
            headroom <= headroom_base - {5'd0, pushes};
        end
    end

    // ------------------------------------------------------------------------
    // Ready registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            w_req_ready <= 1'b0;
            w_rwd_ready <= 1'b0;
            w_birsp_ready <= 1'b0;
        end
        else begin
            w_req_ready <= sweep_done && quiet_over && req_room && req_headroom_ok && req_credit_ok && !req_replay_waits;
            w_rwd_ready <= sweep_done && quiet_over && rwd_room && headroom_ok && rwd_credit_ok && !rwd_replay_waits;
            w_birsp_ready <= sweep_done && birsp_room;
        end
    end

endmodule
