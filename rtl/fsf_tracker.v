// ----------------------------------------------------------------------------
// fsf_tracker.v : pending back-invalidate tracker
// ----------------------------------------------------------------------------

module fsf_tracker #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // configuration and status
    input  wire [1:0]               cfg_slice,
    input  wire [11:0]              cfg_bi_id,
    input  wire                     sweep_done,
    input  wire                     quiet_over,
    output reg  [5:0]               tracker_used,

    // BI request from B0
    input  wire                     b0_valid,
    input  wire [63:0]              b0_msg,
    output wire                     b0_take,
    output reg                      bireq_open,

    // BIRsp at the skid head
    input  wire                     birsp_valid,
    input  wire [63:0]              birsp_msg,
    input  wire [TRACKER_DEPTH-1:0] birsp_select,
    output wire                     birsp_lane,
    output wire                     birsp_consume,
    output wire [43:0]              birsp_line,
    input  wire                     birsp_take,
    output reg                      inc_birsp_nomatch,
    output reg                      inc_birsp_stale,
    output reg                      inc_birsp_badid,
    output reg                      inc_birsp_quiet,

    // message entering L1
    input  wire                     load_lookup,
    input  wire                     load_birsp,
    input  wire [43:0]              cand_line,
    input  wire                     cand_replay,
    input  wire                     cand_from_wait,
    input  wire [5:0]               cand_source,

    // lines held in L1..L4
    input  wire [43:0]              l1_line,
    input  wire [43:0]              l2_line,
    input  wire [43:0]              l3_line,
    input  wire [43:0]              l4_line,

    // match of the message in L4
    output wire                     l4_match_valid,
    output wire [5:0]               l4_match_index,
    output reg  [1:0]               l4_match_state,
    output reg                      l4_match_record,
    output reg  [1:0]               l4_match_record_state,
    output reg  [11:0]              l4_match_record_rid,

    // victim match and spare entry for the decision
    input  wire [32:0]              victim_tag,
    output wire                     victim_hit,
    output wire [5:0]               victim_index,
    output wire [TRACKER_DEPTH-1:0] victim_older,
    output wire                     spare_valid,
    output wire [5:0]               spare_index,
    output wire                     holder_same_b1,
    output wire                     victim_same_b1,

    // E5 register
    input  wire                     e5_match_valid,
    input  wire [5:0]               e5_match_index,
    input  wire                     e5_source_valid,
    input  wire [5:0]               e5_source_index,
    input  wire                     e5_alloc,
    input  wire [5:0]               e5_alloc_index,
    input  wire [43:0]              e5_alloc_line,
    input  wire                     e5_b1_same,
    input  wire [TRACKER_DEPTH-1:0] e5_supersede,
    input  wire                     e5_record,
    input  wire [5:0]               e5_record_index,
    input  wire [1:0]               e5_record_state,
    input  wire [11:0]              e5_record_rid,

    // serializer
    input  wire [TRACKER_DEPTH-1:0] list_empty,
    input  wire                     pick_source_valid,
    input  wire [5:0]               pick_source_index,
    input  wire                     head_source_valid,
    input  wire [5:0]               head_source_index,
    output wire [TRACKER_DEPTH-1:0] entry_answered,
    output reg                      entry_free,

    // completions
    output wire                     cmp_push,
    output reg  [15:0]              cmp_tag,
    input  wire                     cmp_room,

    // BISnp west output register
    output reg                      w_bisnp_valid,
    input  wire                     w_bisnp_ready,
    output wire [127:0]             w_bisnp_hdr
);

    function integer clog2;
        input integer value;
        integer shifted;
        begin
            clog2 = 0;
            shifted = value - 1;
            while (shifted > 0) begin
                clog2 = clog2 + 1;
                shifted = shifted >> 1;
            end
        end
    endfunction

    localparam [1:0] FREE       = 2'd0;
    localparam [1:0] ALLOCATED  = 2'd1;
    localparam [1:0] ISSUED     = 2'd2;
    localparam [1:0] ANSWERED   = 2'd3;

    localparam       FIFO_BITS  = clog2(TRACKER_DEPTH);
    localparam       FIFO_DEPTH = 1 << FIFO_BITS;

    integer i;
    genvar entry;

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    reg  [1:0]               state        [0:TRACKER_DEPTH-1];
    reg  [5:0]               generation   [0:TRACKER_DEPTH-1];
    reg  [TRACKER_DEPTH-1:0] superseded;
    reg  [TRACKER_DEPTH-1:0] has_bireq;
    reg  [TRACKER_DEPTH-1:0] record_valid;
    wire [43:0]              line         [0:TRACKER_DEPTH-1];
    wire [1:0]               record_state [0:TRACKER_DEPTH-1];
    wire [11:0]              record_rid   [0:TRACKER_DEPTH-1];
    wire [15:0]              bireq_tag    [0:TRACKER_DEPTH-1];

    reg  [TRACKER_DEPTH-1:0] is_free;
    reg  [TRACKER_DEPTH-1:0] live;
    reg  [TRACKER_DEPTH-1:0] pending;
    reg  [TRACKER_DEPTH-1:0] answered;
    reg  [TRACKER_DEPTH-1:0] reserved;
    reg  [TRACKER_DEPTH-1:0] free_avail;

    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            is_free[i] = state[i] == FREE;
            live[i] = state[i] != FREE && !superseded[i];
            pending[i] = state[i] == ALLOCATED || state[i] == ISSUED;
            answered[i] = state[i] == ANSWERED;
            reserved[i] = e5_alloc && e5_alloc_index == i[5:0];
        end
        free_avail = is_free & ~reserved;
    end

    assign entry_answered = answered;

    // ------------------------------------------------------------------------
    // Free entries
    // ------------------------------------------------------------------------

    reg  [5:0] lowest_free;
    reg  [5:0] highest_free;
    reg        free_any;
    reg        free_two;
    reg  [6:0] free_count;
    reg  [6:0] used_count;

    always @* begin
        lowest_free = 6'd0;
        highest_free = 6'd0;
        free_any = 1'b0;
        free_two = 1'b0;
        free_count = 7'd0;
        used_count = 7'd0;
        for (i = TRACKER_DEPTH - 1; i >= 0; i = i - 1) begin
            if (free_avail[i]) begin
                lowest_free = i[5:0];
            end
        end
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            if (free_avail[i]) begin
                highest_free = i[5:0];
                free_two = free_two || free_any;
                free_any = 1'b1;
            end
            free_count = free_count + free_avail[i];
            used_count = used_count + !is_free[i];
        end
    end

    // status only, so the count is registered to keep it off the read path
    always @(posedge clk) begin
        if (!rst_n) begin
            tracker_used <= 6'd0;
        end
        else begin
            tracker_used <= used_count[5:0];
        end
    end

    // the wait list may lag by a cycle, since a replay without an entry parks again
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_free <= 1'b0;
        end
        else begin
            entry_free <= free_any;
        end
    end

    // ------------------------------------------------------------------------
    // B1 match and B2 allocation
    // ------------------------------------------------------------------------

    reg         b1_valid;
    reg  [43:0] b1_line;
    reg  [15:0] b1_tag;
    wire        b1_load;
    wire [43:0] b1_next_line;
    wire        b1_clk;

    assign b0_take = !b1_valid;
    assign b1_load = b0_valid && !b1_valid;
    assign b1_next_line = b1_load ? b0_msg[45:2] : b1_line;

    fsf_clock_gate u_b1_gate (
        .clk     (clk),
        .enable  (b1_load),
        .scan_en (scan_en),
        .gclk    (b1_clk)
    );

    always @(posedge b1_clk) begin
        b1_line <= b0_msg[45:2];
        b1_tag <= b0_msg[63:48];
    end

    reg  [TRACKER_DEPTH-1:0] b1_equal;
    reg  [TRACKER_DEPTH-1:0] b1_pending;
    wire                     b1_e5_same;
    wire                     b1_match;
    wire                     b1_match_bireq;
    wire                     b1_merge;
    wire                     b2_alloc;
    wire                     b1_leave;
    reg  [TRACKER_DEPTH-1:0] merge_vector;
    reg  [TRACKER_DEPTH-1:0] b2_vector;
    wire [TRACKER_DEPTH-1:0] b2_supersede;

    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            b1_equal[i] = line[i] == b1_line;
        end
        b1_pending = b1_equal & live & pending;
    end

    // An E5 allocation of the same line at this edge counts as a pending
    // entry. Its compare was made in the decision cycle, against B1 as it
    // stands now.
    assign b1_e5_same = e5_alloc && e5_b1_same;
    assign b1_match = (|b1_pending) || b1_e5_same;
    assign b1_match_bireq = |(b1_pending & has_bireq);
    assign b1_merge = b1_valid && b1_match && !b1_match_bireq;
    assign b2_alloc = b1_valid && !b1_match && free_any;
    assign b1_leave = b1_merge || b2_alloc;
    assign b2_supersede = b2_alloc ? (b1_equal & live) : {TRACKER_DEPTH{1'b0}};

    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            merge_vector[i] = b1_merge && (b1_pending[i] || (b1_e5_same && e5_alloc_index == i[5:0]));
            b2_vector[i] = b2_alloc && lowest_free == i[5:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
        end
        else begin
            b1_valid <= b1_load || (b1_valid && !b1_leave);
        end
    end

    // one cycle late: the B path only has to stop taking new requests
    always @(posedge clk) begin
        if (!rst_n) begin
            bireq_open <= 1'b0;
        end
        else begin
            bireq_open <= sweep_done && quiet_over && !(b1_valid && !b1_leave)
                          && free_count > ({6'd0, b0_valid} + {6'd0, b1_valid});
        end
    end

    // ------------------------------------------------------------------------
    // Lane occupancy and freeing
    // ------------------------------------------------------------------------

    reg        s1_lookup;
    reg        s2_lookup;
    reg        s3_lookup;
    reg        s4_lookup;
    reg        s1_match;
    reg        s2_match;
    reg        s3_match;
    reg        s4_match;
    reg  [5:0] s1_index;
    reg  [5:0] s2_index;
    reg  [5:0] s3_index;
    reg  [5:0] s4_index;
    reg        s1_replay;
    reg        s2_replay;
    reg        s3_replay;
    reg        s4_replay;
    reg  [5:0] s1_source;
    reg  [5:0] s2_source;
    reg  [5:0] s3_source;
    reg  [5:0] s4_source;

    reg  [TRACKER_DEPTH-1:0] busy;
    reg  [TRACKER_DEPTH-1:0] eligible;
    reg  [TRACKER_DEPTH-1:0] freeing;

    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            busy[i] = (s1_match && s1_index == i[5:0]) || (s1_replay && s1_source == i[5:0])
                   || (s2_match && s2_index == i[5:0]) || (s2_replay && s2_source == i[5:0])
                   || (s3_match && s3_index == i[5:0]) || (s3_replay && s3_source == i[5:0])
                   || (s4_match && s4_index == i[5:0]) || (s4_replay && s4_source == i[5:0])
                   || (e5_match_valid && e5_match_index == i[5:0])
                   || (e5_source_valid && e5_source_index == i[5:0])
                   || (pick_source_valid && pick_source_index == i[5:0])
                   || (head_source_valid && head_source_index == i[5:0]);
            eligible[i] = answered[i] && list_empty[i] && !busy[i] && (!has_bireq[i] || cmp_room);
        end
    end

    // lowest eligible entry, one per cycle
    always @* begin
        freeing = eligible & (~eligible + {{(TRACKER_DEPTH-1){1'b0}}, 1'b1});
    end

    assign cmp_push = |(freeing & has_bireq);

    always @* begin
        cmp_tag = 16'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            cmp_tag = cmp_tag | ({16{freeing[i]}} & bireq_tag[i]);
        end
    end

    // ------------------------------------------------------------------------
    // BIRsp classification
    // ------------------------------------------------------------------------

    wire [3:0]  rsp_opcode;
    wire [11:0] rsp_bi_id;
    wire [5:0]  rsp_index;
    wire [5:0]  rsp_generation;
    reg  [1:0]  rsp_state;
    reg  [5:0]  rsp_entry_generation;
    reg         rsp_record;
    reg  [43:0] rsp_line;
    wire        rsp_quiet;
    wire        rsp_badid;
    wire        rsp_nomatch;
    wire        rsp_stale;
    wire        rsp_accept;
    wire        rsp_answer;

    assign rsp_opcode = birsp_msg[3:0];
    assign rsp_bi_id = birsp_msg[15:4];
    assign rsp_index = birsp_msg[21:16];
    assign rsp_generation = birsp_msg[27:22];

    // an index past the last entry selects none and reads as FREE
    always @* begin
        rsp_state = FREE;
        rsp_entry_generation = 6'd0;
        rsp_record = 1'b0;
        rsp_line = 44'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            rsp_state = rsp_state | ({2{birsp_select[i]}} & state[i]);
            rsp_entry_generation = rsp_entry_generation | ({6{birsp_select[i]}} & generation[i]);
            rsp_record = rsp_record | (birsp_select[i] && record_valid[i]);
            rsp_line = rsp_line | ({44{birsp_select[i]}} & line[i]);
        end
    end

    assign rsp_quiet = !quiet_over;
    assign rsp_badid = rsp_opcode != 4'h0 || rsp_bi_id != cfg_bi_id;
    assign rsp_nomatch = rsp_state != ISSUED;
    assign rsp_stale = rsp_generation != rsp_entry_generation;
    assign rsp_accept = !rsp_quiet && !rsp_badid && !rsp_nomatch && !rsp_stale;

    // a BIRsp for an entry with a record writes nothing, so it skips the lane
    assign birsp_lane = birsp_valid && rsp_accept && !rsp_record;
    assign birsp_consume = birsp_valid && !(rsp_accept && !rsp_record);
    assign birsp_line = rsp_line;
    assign rsp_answer = birsp_valid && rsp_accept && (rsp_record || birsp_take);

    always @(posedge clk) begin
        if (!rst_n) begin
            inc_birsp_quiet <= 1'b0;
            inc_birsp_badid <= 1'b0;
            inc_birsp_nomatch <= 1'b0;
            inc_birsp_stale <= 1'b0;
        end
        else begin
            inc_birsp_quiet <= birsp_valid && rsp_quiet;
            inc_birsp_badid <= birsp_valid && !rsp_quiet && rsp_badid;
            inc_birsp_nomatch <= birsp_valid && !rsp_quiet && !rsp_badid && rsp_nomatch;
            inc_birsp_stale <= birsp_valid && !rsp_quiet && !rsp_badid && !rsp_nomatch && rsp_stale;
        end
    end

    // ------------------------------------------------------------------------
    // L1 match
    // ------------------------------------------------------------------------

    reg  [TRACKER_DEPTH-1:0] cand_hits;
    reg  [5:0]               cand_index;
    wire                     cand_b2;
    wire                     cand_e5;

    // the compare runs from the skid and replay head registers
    always @* begin
        cand_index = 6'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            cand_hits[i] = line[i] == cand_line && live[i] && !freeing[i]
                           && !(cand_replay && !cand_from_wait && cand_source == i[5:0]);
            if (cand_hits[i]) begin
                cand_index = cand_index | i[5:0];
            end
        end
    end

    assign cand_b2 = b2_alloc && b1_line == cand_line;
    assign cand_e5 = e5_alloc && e5_alloc_line == cand_line;

    // ------------------------------------------------------------------------
    // Late match in L1..L4
    // ------------------------------------------------------------------------

    wire  late_b2_1;
    wire  late_b2_2;
    wire  late_b2_3;
    wire  late_b2_4;
    wire  late_e5_1;
    wire  late_e5_2;
    wire  late_e5_3;
    wire  late_e5_4;

    assign late_b2_1 = b2_alloc && s1_lookup && b1_line == l1_line;
    assign late_b2_2 = b2_alloc && s2_lookup && b1_line == l2_line;
    assign late_b2_3 = b2_alloc && s3_lookup && b1_line == l3_line;
    assign late_b2_4 = b2_alloc && s4_lookup && b1_line == l4_line;
    assign late_e5_1 = e5_alloc && s1_lookup && e5_alloc_line == l1_line;
    assign late_e5_2 = e5_alloc && s2_lookup && e5_alloc_line == l2_line;
    assign late_e5_3 = e5_alloc && s3_lookup && e5_alloc_line == l3_line;
    assign late_e5_4 = e5_alloc && s4_lookup && e5_alloc_line == l4_line;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_lookup <= 1'b0;
            s2_lookup <= 1'b0;
            s3_lookup <= 1'b0;
            s4_lookup <= 1'b0;
            s1_match <= 1'b0;
            s2_match <= 1'b0;
            s3_match <= 1'b0;
            s4_match <= 1'b0;
            s1_replay <= 1'b0;
            s2_replay <= 1'b0;
            s3_replay <= 1'b0;
            s4_replay <= 1'b0;
        end
        else begin
            s1_lookup <= load_lookup;
            s2_lookup <= s1_lookup;
            s3_lookup <= s2_lookup;
            s4_lookup <= s3_lookup;
            s1_match <= load_birsp || (load_lookup && (cand_b2 || cand_e5 || (|cand_hits)));
            s2_match <= s1_match || late_b2_1 || late_e5_1;
            s3_match <= s2_match || late_b2_2 || late_e5_2;
            s4_match <= s3_match || late_b2_3 || late_e5_3;
            s1_replay <= load_lookup && cand_replay && !cand_from_wait;
            s2_replay <= s1_replay;
            s3_replay <= s2_replay;
            s4_replay <= s3_replay;
        end
    end

    always @(posedge clk) begin
        if (load_birsp) begin
            s1_index <= rsp_index;
        end
        else if (cand_b2) begin
            s1_index <= lowest_free;
        end
        else if (cand_e5) begin
            s1_index <= e5_alloc_index;
        end
        else begin
            s1_index <= cand_index;
        end
        s2_index <= late_b2_1 ? lowest_free : (late_e5_1 ? e5_alloc_index : s1_index);
        s3_index <= late_b2_2 ? lowest_free : (late_e5_2 ? e5_alloc_index : s2_index);
        s4_index <= late_b2_3 ? lowest_free : (late_e5_3 ? e5_alloc_index : s3_index);
        s1_source <= cand_source;
        s2_source <= s1_source;
        s3_source <= s2_source;
        s4_source <= s3_source;
    end

    // ------------------------------------------------------------------------
    // Match seen by the decision
    // ------------------------------------------------------------------------

    wire  l4_late;

    assign l4_late = late_b2_4 || late_e5_4;
    assign l4_match_valid = s4_match || l4_late;
    assign l4_match_index = late_b2_4 ? lowest_free : (late_e5_4 ? e5_alloc_index : s4_index);

    // a record written from the E5 register at this edge is already visible
    always @* begin
        l4_match_state = FREE;
        l4_match_record = 1'b0;
        l4_match_record_state = 2'b00;
        l4_match_record_rid = 12'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            if (s4_index == i[5:0]) begin
                l4_match_state = state[i];
                l4_match_record = record_valid[i];
                l4_match_record_state = record_state[i];
                l4_match_record_rid = record_rid[i];
            end
        end
        if (e5_record && e5_record_index == s4_index) begin
            l4_match_record = 1'b1;
            l4_match_record_state = e5_record_state;
            l4_match_record_rid = e5_record_rid;
        end
        if (l4_late) begin
            l4_match_state = ALLOCATED;
            l4_match_record = late_e5_4 && !late_b2_4;
            l4_match_record_state = e5_record_state;
            l4_match_record_rid = e5_record_rid;
        end
    end

    // ------------------------------------------------------------------------
    // Victim match and spare entry
    // ------------------------------------------------------------------------

    reg  [TRACKER_DEPTH-1:0] victim_low;
    reg  [TRACKER_DEPTH-1:0] victim_equal;
    reg  [TRACKER_DEPTH-1:0] victim_pending;
    reg  [5:0]               victim_encoded;
    wire                     victim_b2;

    // set and bank bits do not wait for the bank result
    always @* begin
        victim_encoded = 6'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            victim_low[i] = line[i][10:0] == l4_line[10:0];
            victim_equal[i] = victim_low[i] && line[i][43:11] == victim_tag;
            victim_pending[i] = victim_equal[i] && live[i] && pending[i];
            if (victim_pending[i]) begin
                victim_encoded = victim_encoded | i[5:0];
            end
        end
    end

    assign victim_b2 = b2_alloc && b1_line == {victim_tag, l4_line[10:0]};
    assign victim_hit = (|victim_pending) || victim_b2;
    assign victim_index = victim_b2 ? lowest_free : victim_encoded;
    assign victim_older = victim_equal & live;

    assign holder_same_b1 = l4_line == b1_next_line;
    assign victim_same_b1 = {victim_tag, l4_line[10:0]} == b1_next_line;

    // B2 takes the lowest free entry, so E5 takes the highest
    assign spare_valid = free_two || (free_any && !b2_alloc);
    assign spare_index = highest_free;

    // ------------------------------------------------------------------------
    // BISnp order
    // ------------------------------------------------------------------------

    reg  [5:0]         fifo_entry      [0:FIFO_DEPTH-1];
    reg  [FIFO_BITS:0] fifo_write;
    reg  [FIFO_BITS:0] fifo_read;
    wire [FIFO_BITS:0] fifo_second;
    wire               fifo_empty;
    wire               out_load;
    wire               out_take;
    reg  [5:0]         out_index;
    reg  [5:0]         out_generation;
    reg  [43:0]        out_line;
    reg  [1:0]         out_slice;
    reg  [11:0]        out_bi_id;
    reg  [5:0]         next_index;
    reg  [5:0]         next_generation;
    reg  [43:0]        next_line;
    wire               out_clk;

    // E5 allocations are older than a B2 allocation at the same edge
    assign fifo_second = fifo_write + {{FIFO_BITS{1'b0}}, e5_alloc};

    always @(posedge clk) begin
        if (e5_alloc) begin
            fifo_entry[fifo_write[FIFO_BITS-1:0]] <= e5_alloc_index;
        end
        if (b2_alloc) begin
            fifo_entry[fifo_second[FIFO_BITS-1:0]] <= lowest_free;
        end
    end

    assign fifo_empty = fifo_write == fifo_read;
    assign out_take = w_bisnp_valid && w_bisnp_ready;
    assign out_load = !fifo_empty && (!w_bisnp_valid || w_bisnp_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= {(FIFO_BITS + 1){1'b0}};
            fifo_read <= {(FIFO_BITS + 1){1'b0}};
            w_bisnp_valid <= 1'b0;
        end
        else begin
            fifo_write <= fifo_second + {{FIFO_BITS{1'b0}}, b2_alloc};
            fifo_read <= fifo_read + {{FIFO_BITS{1'b0}}, out_load};
            w_bisnp_valid <= out_load || (w_bisnp_valid && !w_bisnp_ready);
        end
    end

    always @* begin
        next_index = fifo_entry[fifo_read[FIFO_BITS-1:0]];
        next_generation = 6'd0;
        next_line = 44'd0;
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            if (next_index == i[5:0]) begin
                next_generation = generation[i];
                next_line = line[i];
            end
        end
    end

    fsf_clock_gate u_out_gate (
        .clk     (clk),
        .enable  (out_load),
        .scan_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        out_index <= next_index;
        out_generation <= next_generation;
        out_line <= next_line;
        out_slice <= cfg_slice;
        out_bi_id <= cfg_bi_id;
    end

    assign w_bisnp_hdr = {52'd0, out_generation, out_index, out_bi_id, out_line, out_slice, 6'b000000};

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    reg  [TRACKER_DEPTH-1:0] alloc_e5_vector;
    reg  [TRACKER_DEPTH-1:0] record_vector;

    always @* begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            alloc_e5_vector[i] = e5_alloc && e5_alloc_index == i[5:0];
            record_vector[i] = e5_record && e5_record_index == i[5:0];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < TRACKER_DEPTH; i = i + 1) begin
            if (!rst_n) begin
                state[i] <= FREE;
                generation[i] <= 6'd0;
                superseded[i] <= 1'b0;
                has_bireq[i] <= 1'b0;
                record_valid[i] <= 1'b0;
            end
            else begin
                if (b2_vector[i] || alloc_e5_vector[i]) begin
                    state[i] <= ALLOCATED;
                end
                else if (freeing[i]) begin
                    state[i] <= FREE;
                end
                else if (rsp_answer && birsp_select[i]) begin
                    state[i] <= ANSWERED;
                end
                else if (out_take && out_index == i[5:0]) begin
                    state[i] <= ISSUED;
                end

                if (b2_vector[i] || alloc_e5_vector[i]) begin
                    generation[i] <= generation[i] + 6'd1;
                end

                // a fresh allocation wins over a supersede aimed at the old line
                if (b2_vector[i] || alloc_e5_vector[i]) begin
                    superseded[i] <= 1'b0;
                end
                else if (b2_supersede[i] || (e5_alloc && e5_supersede[i])) begin
                    superseded[i] <= 1'b1;
                end

                if (b2_vector[i] || merge_vector[i]) begin
                    has_bireq[i] <= 1'b1;
                end
                else if (alloc_e5_vector[i]) begin
                    has_bireq[i] <= 1'b0;
                end

                if (record_vector[i]) begin
                    record_valid[i] <= 1'b1;
                end
                else if (b2_vector[i]) begin
                    record_valid[i] <= 1'b0;
                end
            end
        end
    end

    generate
        for (entry = 0; entry < TRACKER_DEPTH; entry = entry + 1) begin : g_entry
            reg  [43:0] line_q;
            reg  [1:0]  record_state_q;
            reg  [11:0] record_rid_q;
            reg  [15:0] bireq_tag_q;
            wire        line_clk;
            wire        record_clk;
            wire        tag_clk;

            fsf_clock_gate u_line_gate (
                .clk     (clk),
                .enable  (b2_vector[entry] || alloc_e5_vector[entry]),
                .scan_en (scan_en),
                .gclk    (line_clk)
            );

            always @(posedge line_clk) begin
                line_q <= b2_vector[entry] ? b1_line : e5_alloc_line;
            end

            fsf_clock_gate u_record_gate (
                .clk     (clk),
                .enable  (record_vector[entry]),
                .scan_en (scan_en),
                .gclk    (record_clk)
            );

            always @(posedge record_clk) begin
                record_state_q <= e5_record_state;
                record_rid_q <= e5_record_rid;
            end

            fsf_clock_gate u_tag_gate (
                .clk     (clk),
                .enable  (b2_vector[entry] || merge_vector[entry]),
                .scan_en (scan_en),
                .gclk    (tag_clk)
            );

            always @(posedge tag_clk) begin
                bireq_tag_q <= b1_tag;
            end

            assign line[entry] = line_q;
            assign record_state[entry] = record_state_q;
            assign record_rid[entry] = record_rid_q;
            assign bireq_tag[entry] = bireq_tag_q;
        end
    endgenerate

endmodule
