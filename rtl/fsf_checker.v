// ----------------------------------------------------------------------------
// fsf_checker.v : lookup stages L2 to E5 and the decision
// ----------------------------------------------------------------------------

module fsf_checker #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // L1 register
    input  wire                     l1_valid,
    input  wire                     l1_rwd,
    input  wire                     l1_birsp,
    input  wire                     l1_replay,
    input  wire                     l1_from_wait,
    input  wire [5:0]               l1_source,
    input  wire [127:0]             l1_hdr,
    input  wire [511:0]             l1_data,

    // lines for the late match
    output wire [43:0]              l2_line,
    output wire [43:0]              l3_line,
    output wire [43:0]              l4_line,

    // bank results, two bits or one field per bank
    input  wire [15:0]              bank_hit,
    input  wire [15:0]              bank_valid,
    input  wire [263:0]             bank_tag0,
    input  wire [263:0]             bank_tag1,
    input  wire [15:0]              bank_state0,
    input  wire [15:0]              bank_state1,
    input  wire [95:0]              bank_rid0,
    input  wire [95:0]              bank_rid1,
    input  wire [15:0]              bank_ecc_single,
    input  wire [15:0]              bank_ecc_double,

    // table write
    output wire [7:0]               bank_e5_valid,
    output reg                      e5_write,
    output wire [7:0]               e5_set,
    output reg                      e5_way,
    output wire [56:0]              e5_data,
    output wire [63:0]              e5_flip,

    // tracker
    input  wire                     l4_match_valid,
    input  wire [5:0]               l4_match_index,
    input  wire [1:0]               l4_match_state,
    input  wire                     l4_match_record,
    input  wire [1:0]               l4_match_record_state,
    input  wire [11:0]              l4_match_record_rid,
    output wire [32:0]              victim_tag,
    input  wire                     victim_hit,
    input  wire [5:0]               victim_index,
    input  wire [TRACKER_DEPTH-1:0] victim_older,
    input  wire                     spare_valid,
    input  wire [5:0]               spare_index,
    input  wire                     holder_same_b1,
    input  wire                     victim_same_b1,
    output reg                      e5_match_valid,
    output reg  [5:0]               e5_match_index,
    output wire                     e5_source_valid,
    output wire [5:0]               e5_source_index,
    output reg                      e5_alloc,
    output reg  [5:0]               e5_alloc_index,
    output reg  [43:0]              e5_alloc_line,
    output reg                      e5_b1_same,
    output reg  [TRACKER_DEPTH-1:0] e5_supersede,
    output reg                      e5_record,
    output reg  [5:0]               e5_record_index,
    output reg  [1:0]               e5_record_state,
    output reg  [11:0]              e5_record_rid,

    // serializer
    output wire                     park_valid,
    output wire                     park_rwd,
    output wire                     park_wait,
    output wire                     park_front,
    output wire [5:0]               park_entry,
    output wire [127:0]             park_hdr,
    output wire [511:0]             park_data,
    output wire                     wait_done,

    // ingress and egress
    output wire                     lane_release,
    output wire                     req_credit_give,
    output wire                     rwd_credit_give,
    output wire                     fwd_req_valid,
    output wire                     fwd_rwd_valid,
    output wire [127:0]             fwd_hdr,
    output wire [511:0]             fwd_data,

    // error injection and counters
    input  wire                     inj_single,
    input  wire                     inj_double,
    input  wire [5:0]               inj_bit_a,
    input  wire [5:0]               inj_bit_b,
    output wire                     inj_applied,
    output wire                     inc_wb_unowned,
    output wire [1:0]               inc_ecc_corrected,
    output wire [1:0]               inc_ecc_uncorrected
);

    localparam [1:0] STATE_I   = 2'b00;
    localparam [1:0] STATE_A   = 2'b10;
    localparam [1:0] ANSWERED  = 2'd3;
    localparam [3:0] BI_CONFLICT = 4'h4;

    // ------------------------------------------------------------------------
    // L2 to L4 stages
    // ------------------------------------------------------------------------

    reg          l2_valid;
    reg          l3_valid;
    reg          l4_valid;
    reg          l2_rwd;
    reg          l3_rwd;
    reg          l4_rwd;
    reg          l2_birsp;
    reg          l3_birsp;
    reg          l4_birsp;
    reg          l2_replay;
    reg          l3_replay;
    reg          l4_replay;
    reg          l2_from_wait;
    reg          l3_from_wait;
    reg          l4_from_wait;
    reg  [5:0]   l2_source;
    reg  [5:0]   l3_source;
    reg  [5:0]   l4_source;
    reg  [127:0] l2_hdr;
    reg  [127:0] l3_hdr;
    reg  [127:0] l4_hdr;
    reg  [511:0] l2_data;
    reg  [511:0] l3_data;
    reg  [511:0] l4_data;
    wire         l2_hdr_clk;
    wire         l3_hdr_clk;
    wire         l4_hdr_clk;
    wire         l2_data_clk;
    wire         l3_data_clk;
    wire         l4_data_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
            l4_valid <= 1'b0;
        end
        else begin
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
            l4_valid <= l3_valid;
        end
    end

    always @(posedge clk) begin
        l2_rwd <= l1_rwd;
        l3_rwd <= l2_rwd;
        l4_rwd <= l3_rwd;
        l2_birsp <= l1_birsp;
        l3_birsp <= l2_birsp;
        l4_birsp <= l3_birsp;
        l2_replay <= l1_replay;
        l3_replay <= l2_replay;
        l4_replay <= l3_replay;
        l2_from_wait <= l1_from_wait;
        l3_from_wait <= l2_from_wait;
        l4_from_wait <= l3_from_wait;
        l2_source <= l1_source;
        l3_source <= l2_source;
        l4_source <= l3_source;
    end

    fsf_clock_gate u_l2_hdr_gate (
        .clk     (clk),
        .enable  (l1_valid),
        .scan_en (scan_en),
        .gclk    (l2_hdr_clk)
    );

    fsf_clock_gate u_l3_hdr_gate (
        .clk     (clk),
        .enable  (l2_valid),
        .scan_en (scan_en),
        .gclk    (l3_hdr_clk)
    );

    fsf_clock_gate u_l4_hdr_gate (
        .clk     (clk),
        .enable  (l3_valid),
        .scan_en (scan_en),
        .gclk    (l4_hdr_clk)
    );

    fsf_clock_gate u_l2_data_gate (
        .clk     (clk),
        .enable  (l1_valid && l1_rwd),
        .scan_en (scan_en),
        .gclk    (l2_data_clk)
    );

    fsf_clock_gate u_l3_data_gate (
        .clk     (clk),
        .enable  (l2_valid && l2_rwd),
        .scan_en (scan_en),
        .gclk    (l3_data_clk)
    );

    fsf_clock_gate u_l4_data_gate (
        .clk     (clk),
        .enable  (l3_valid && l3_rwd),
        .scan_en (scan_en),
        .gclk    (l4_data_clk)
    );

    always @(posedge l2_hdr_clk) begin
        l2_hdr <= l1_hdr;
    end

    always @(posedge l3_hdr_clk) begin
        l3_hdr <= l2_hdr;
    end

    always @(posedge l4_hdr_clk) begin
        l4_hdr <= l3_hdr;
    end

    always @(posedge l2_data_clk) begin
        l2_data <= l1_data;
    end

    always @(posedge l3_data_clk) begin
        l3_data <= l2_data;
    end

    always @(posedge l4_data_clk) begin
        l4_data <= l3_data;
    end

    assign l2_line = l2_hdr[51:8];
    assign l3_line = l3_hdr[51:8];
    assign l4_line = l4_hdr[51:8];

    // ------------------------------------------------------------------------
    // Bank result select
    // ------------------------------------------------------------------------

    wire [3:0]  opcode;
    wire [1:0]  meta;
    wire [2:0]  bank;
    wire [32:0] tag;
    wire [11:0] rid;

    assign opcode = l4_hdr[3:0];
    assign meta = l4_hdr[5:4];
    assign bank = l4_hdr[10:8];
    assign tag = l4_hdr[51:19];
    assign rid = l4_hdr[63:52];

    wire [1:0]  bank_sel_hit;
    wire [1:0]  bank_sel_valid;
    wire [32:0] bank_sel_tag0;
    wire [32:0] bank_sel_tag1;
    wire [1:0]  bank_sel_state0;
    wire [1:0]  bank_sel_state1;
    wire [11:0] bank_sel_rid0;
    wire [11:0] bank_sel_rid1;
    wire [1:0]  bank_sel_single;
    wire [1:0]  bank_sel_double;

    assign bank_sel_hit = bank_hit[bank * 2 +: 2];
    assign bank_sel_valid = bank_valid[bank * 2 +: 2];
    assign bank_sel_tag0 = bank_tag0[bank * 33 +: 33];
    assign bank_sel_tag1 = bank_tag1[bank * 33 +: 33];
    assign bank_sel_state0 = bank_state0[bank * 2 +: 2];
    assign bank_sel_state1 = bank_state1[bank * 2 +: 2];
    assign bank_sel_rid0 = bank_rid0[bank * 12 +: 12];
    assign bank_sel_rid1 = bank_rid1[bank * 12 +: 12];
    assign bank_sel_single = bank_ecc_single[bank * 2 +: 2];
    assign bank_sel_double = bank_ecc_double[bank * 2 +: 2];

    // ------------------------------------------------------------------------
    // Merge of the write one stage ahead
    // ------------------------------------------------------------------------

    reg          e5_valid;
    reg  [127:0] e5_hdr;
    reg  [46:0]  e5_record_word;
    reg          ahead_same_set;
    reg          ahead_same_tag;
    wire         merge0;
    wire         merge1;
    wire         e5_live;
    wire         e5_hit;

    // L3 against L4 one cycle early, so the merge select comes from registers
    always @(posedge clk) begin
        ahead_same_set <= l3_hdr[18:8] == l4_hdr[18:8];
        ahead_same_tag <= l3_hdr[51:19] == l4_hdr[51:19];
    end

    // a live record in E5 always carries the tag of its own request
    assign merge0 = e5_write && ahead_same_set && !e5_way;
    assign merge1 = e5_write && ahead_same_set && e5_way;
    assign e5_live = e5_record_word[34:33] != STATE_I;
    assign e5_hit = e5_live && ahead_same_tag;

    wire        way0_valid;
    wire        way1_valid;
    wire        way0_hit;
    wire        way1_hit;
    wire [32:0] way0_tag;
    wire [32:0] way1_tag;
    wire [1:0]  way0_state;
    wire [1:0]  way1_state;
    wire [11:0] way0_rid;
    wire [11:0] way1_rid;

    assign way0_valid = merge0 ? e5_live : bank_sel_valid[0];
    assign way1_valid = merge1 ? e5_live : bank_sel_valid[1];
    assign way0_hit = merge0 ? e5_hit : bank_sel_hit[0];
    assign way1_hit = merge1 ? e5_hit : bank_sel_hit[1];
    assign way0_tag = merge0 ? e5_record_word[32:0] : bank_sel_tag0;
    assign way1_tag = merge1 ? e5_record_word[32:0] : bank_sel_tag1;
    assign way0_state = merge0 ? e5_record_word[34:33] : bank_sel_state0;
    assign way1_state = merge1 ? e5_record_word[34:33] : bank_sel_state1;
    assign way0_rid = merge0 ? e5_record_word[46:35] : bank_sel_rid0;
    assign way1_rid = merge1 ? e5_record_word[46:35] : bank_sel_rid1;

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire                     hit;
    wire                     hit_way;
    wire [1:0]               hit_state;
    wire [11:0]              hit_rid;
    wire                     meta_invalid;
    wire [1:0]               new_state;
    wire [46:0]              new_record;
    wire [46:0]              owner_record;
    wire                     victim_way;
    wire [1:0]               victim_state;
    wire [11:0]              victim_rid;
    wire                     owner;
    wire [TRACKER_DEPTH-1:0] source_vector;

    assign hit = way0_hit || way1_hit;
    assign hit_way = way1_hit;
    assign hit_state = hit_way ? way1_state : way0_state;
    assign hit_rid = hit_way ? way1_rid : way0_rid;
    assign meta_invalid = meta == STATE_I || meta == 2'b01;
    assign new_state = meta_invalid ? STATE_I : meta;
    assign new_record = {rid, meta, tag};
    assign owner_record = meta_invalid ? 47'd0 : new_record;

    assign victim_way = tag[0];
    assign victim_tag = victim_way ? way1_tag : way0_tag;
    assign victim_state = victim_way ? way1_state : way0_state;
    assign victim_rid = victim_way ? way1_rid : way0_rid;

    // Once its BIRsp is in, an entry's record is history: the host gave the
    // line up, and the way holds whoever took it since.
    assign owner = l4_match_valid && l4_match_record && l4_match_state != ANSWERED
                   ? (l4_match_record_state == STATE_A && l4_match_record_rid == rid)
                   : (hit && hit_state == STATE_A && hit_rid == rid);

    assign source_vector = (l4_replay && !l4_from_wait) ? ({{(TRACKER_DEPTH-1){1'b0}}, 1'b1} << l4_source)
                                                         : {TRACKER_DEPTH{1'b0}};

    reg                      next_pass;
    reg                      next_park;
    reg                      next_drop;
    reg                      next_park_wait;
    reg  [5:0]               next_park_entry;
    reg                      next_write;
    reg                      next_way;
    reg  [46:0]              next_record_word;
    reg                      next_alloc;
    reg  [43:0]              next_alloc_line;
    reg                      next_b1_same;
    reg  [TRACKER_DEPTH-1:0] next_supersede;
    reg                      next_record;
    reg  [5:0]               next_record_index;
    reg  [1:0]               next_record_state;
    reg  [11:0]              next_record_rid;

    always @* begin
        next_pass = 1'b0;
        next_park = 1'b0;
        next_drop = 1'b0;
        next_park_wait = 1'b0;
        next_park_entry = l4_match_index;
        next_write = 1'b0;
        next_way = hit_way;
        next_record_word = 47'd0;
        next_alloc = 1'b0;
        next_alloc_line = l4_line;
        next_b1_same = holder_same_b1;
        next_supersede = source_vector;
        next_record = 1'b0;
        next_record_index = spare_index;
        next_record_state = hit_state;
        next_record_rid = hit_rid;

        if (l4_birsp) begin
            next_write = hit;
        end
        else if (l4_rwd && !l4_replay) begin
            if (opcode == BI_CONFLICT) begin
                next_pass = 1'b1;
            end
            else if (!owner) begin
                next_drop = 1'b1;
            end
            else if (l4_match_valid && l4_match_state != ANSWERED) begin
                next_pass = 1'b1;
            end
            else if (l4_match_valid) begin
                next_park = 1'b1;
            end
            else begin
                next_pass = 1'b1;
                next_write = new_state != STATE_A;
                next_record_word = owner_record;
            end
        end
        else if (l4_rwd) begin
            // a replayed write-back waits only behind an answered entry, because a newer
            // entry's BIRsp may itself wait for this write-back at the host
            next_pass = !l4_match_valid || l4_match_state != ANSWERED;
            next_park = l4_match_valid && l4_match_state == ANSWERED;
        end
        else if (l4_match_valid) begin
            next_park = 1'b1;
        end
        else if (hit && hit_rid == rid) begin
            next_pass = 1'b1;
            next_write = new_state != hit_state;
            next_record_word = owner_record;
        end
        else if (hit) begin
            // holder recall
            if (spare_valid) begin
                next_park = 1'b1;
                next_park_entry = spare_index;
                next_write = 1'b1;
                next_alloc = 1'b1;
                next_record = 1'b1;
            end
            else begin
                next_park = 1'b1;
                next_park_wait = 1'b1;
            end
        end
        else if (meta_invalid) begin
            next_pass = 1'b1;
        end
        else if (!way0_valid || !way1_valid) begin
            next_pass = 1'b1;
            next_write = 1'b1;
            next_way = way0_valid;
            next_record_word = new_record;
        end
        else if (victim_hit) begin
            next_pass = 1'b1;
            next_write = 1'b1;
            next_way = victim_way;
            next_record_word = new_record;
            next_record = 1'b1;
            next_record_index = victim_index;
            next_record_state = victim_state;
            next_record_rid = victim_rid;
        end
        else if (spare_valid) begin
            next_pass = 1'b1;
            next_write = 1'b1;
            next_way = victim_way;
            next_record_word = new_record;
            next_alloc = 1'b1;
            next_alloc_line = {victim_tag, l4_line[10:0]};
            next_b1_same = victim_same_b1;
            next_supersede = victim_older;
            next_record = 1'b1;
            next_record_state = victim_state;
            next_record_rid = victim_rid;
        end
        else begin
            next_park = 1'b1;
            next_park_wait = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // E5 register
    // ------------------------------------------------------------------------

    reg          e5_rwd;
    reg          e5_replay;
    reg          e5_from_wait;
    reg  [5:0]   e5_source;
    reg          e5_pass;
    reg          e5_park;
    reg          e5_drop;
    reg          e5_park_wait;
    reg  [5:0]   e5_park_entry;
    reg  [1:0]   e5_single;
    reg  [1:0]   e5_double;
    reg  [511:0] e5_payload;
    wire         e5_hdr_clk;
    wire         e5_data_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            e5_valid <= 1'b0;
            e5_pass <= 1'b0;
            e5_park <= 1'b0;
            e5_drop <= 1'b0;
            e5_write <= 1'b0;
            e5_alloc <= 1'b0;
            e5_record <= 1'b0;
            e5_match_valid <= 1'b0;
        end
        else begin
            e5_valid <= l4_valid;
            e5_pass <= l4_valid && next_pass;
            e5_park <= l4_valid && next_park;
            e5_drop <= l4_valid && next_drop;
            e5_write <= l4_valid && next_write;
            e5_alloc <= l4_valid && next_alloc;
            e5_record <= l4_valid && next_record;
            e5_match_valid <= l4_valid && l4_match_valid;
        end
    end

    fsf_clock_gate u_e5_hdr_gate (
        .clk     (clk),
        .enable  (l4_valid),
        .scan_en (scan_en),
        .gclk    (e5_hdr_clk)
    );

    fsf_clock_gate u_e5_data_gate (
        .clk     (clk),
        .enable  (l4_valid && l4_rwd),
        .scan_en (scan_en),
        .gclk    (e5_data_clk)
    );

    always @(posedge e5_hdr_clk) begin
        e5_hdr <= l4_hdr;
        e5_rwd <= l4_rwd;
        e5_replay <= l4_replay;
        e5_from_wait <= l4_from_wait;
        e5_source <= l4_source;
        e5_match_index <= l4_match_index;
        e5_park_wait <= next_park_wait;
        e5_park_entry <= next_park_entry;
        e5_way <= next_way;
        e5_record_word <= next_record_word;
        e5_alloc_index <= spare_index;
        e5_alloc_line <= next_alloc_line;
        e5_b1_same <= next_b1_same;
        e5_supersede <= next_supersede;
        e5_record_index <= next_record_index;
        e5_record_state <= next_record_state;
        e5_record_rid <= next_record_rid;
        e5_single <= {1'b0, bank_sel_single[0]} + {1'b0, bank_sel_single[1]};
        e5_double <= {1'b0, bank_sel_double[0]} + {1'b0, bank_sel_double[1]};
    end

    always @(posedge e5_data_clk) begin
        e5_payload <= l4_data;
    end

    // ------------------------------------------------------------------------
    // Outputs of the E5 register
    // ------------------------------------------------------------------------

    wire [63:0] flip_a;
    wire [63:0] flip_b;

    genvar bank_index;
    generate
        for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin : g_bank_valid
            assign bank_e5_valid[bank_index] = e5_valid && e5_hdr[10:8] == bank_index;
        end
    endgenerate
    assign e5_set = e5_hdr[18:11];
    assign e5_data = {10'd0, e5_record_word};

    // the armed flip goes with the next write that leaves E5
    assign inj_applied = e5_write && (inj_single || inj_double);
    assign flip_a = {63'd0, 1'b1} << inj_bit_a;
    assign flip_b = {63'd0, inj_double} << inj_bit_b;
    assign e5_flip = inj_applied ? (flip_a ^ flip_b) : 64'd0;

    assign e5_source_valid = e5_valid && e5_replay && !e5_from_wait;
    assign e5_source_index = e5_source;

    assign park_valid = e5_park;
    assign park_rwd = e5_rwd;
    assign park_wait = e5_park_wait;
    assign park_front = e5_park_wait && e5_replay && e5_from_wait;
    assign park_entry = e5_park_entry;
    assign park_hdr = e5_hdr;
    assign park_data = e5_payload;
    assign wait_done = e5_valid && e5_replay && e5_from_wait;

    assign lane_release = e5_pass || e5_drop;
    assign req_credit_give = e5_park && !e5_rwd;
    assign rwd_credit_give = (e5_park || e5_drop) && e5_rwd;
    assign fwd_req_valid = e5_pass && !e5_rwd;
    assign fwd_rwd_valid = e5_pass && e5_rwd;
    assign fwd_hdr = e5_hdr;
    assign fwd_data = e5_payload;

    assign inc_wb_unowned = e5_drop;
    assign inc_ecc_corrected = e5_valid ? e5_single : 2'd0;
    assign inc_ecc_uncorrected = e5_valid ? e5_double : 2'd0;

endmodule
