// ----------------------------------------------------------------------------
// fsf_serializer.v : parked request store and replay engine
// ----------------------------------------------------------------------------

module fsf_serializer #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    // park from the E5 register
    input  wire                     park_valid,
    input  wire                     park_rwd,
    input  wire                     park_wait,
    input  wire                     park_front,
    input  wire [5:0]               park_entry,
    input  wire [127:0]             park_hdr,
    input  wire [511:0]             park_data,

    // tracker
    input  wire [TRACKER_DEPTH-1:0] entry_answered,
    input  wire                     entry_free,
    output wire [TRACKER_DEPTH-1:0] list_empty,
    output wire                     pick_source_valid,
    output wire [5:0]               pick_source_index,
    output wire                     head_source_valid,
    output wire [5:0]               head_source_index,
    input  wire                     wait_done,

    // east credits
    input  wire                     replay_req_credit_ok,
    input  wire                     replay_rwd_credit_ok,
    output wire                     replay_req_issue,
    output wire                     replay_rwd_issue,
    output wire                     replay_req_picked,
    output wire                     replay_rwd_picked,

    // replay head beside L1
    output wire                     head_ready,
    output reg                      head_rwd,
    output reg                      head_from_wait,
    output reg  [5:0]               head_entry,
    output reg  [127:0]             head_hdr,
    output wire [511:0]             head_data,
    input  wire                     head_take,

    output reg  [6:0]               slots_used
);

    localparam integer LISTS = TRACKER_DEPTH + 1;
    localparam integer WAIT = TRACKER_DEPTH;

    integer i;
    genvar slot;

    // ------------------------------------------------------------------------
    // Slot store
    // ------------------------------------------------------------------------

    reg  [63:0]  occupied;
    wire [127:0] slot_hdr  [0:63];
    wire [63:0]  slot_rwd;
    reg  [5:0]   park_slot;

    always @* begin
        park_slot = 6'd0;
        for (i = 63; i >= 0; i = i - 1) begin
            if (!occupied[i]) begin
                park_slot = i[5:0];
            end
        end
    end

    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            reg  [127:0] hdr_q;
            reg          rwd_q;
            wire         slot_clk;

            fsf_clock_gate u_gate (
                .clk     (clk),
                .enable  (park_valid && park_slot == slot),
                .scan_en (scan_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                hdr_q <= park_hdr;
                rwd_q <= park_rwd;
            end

            assign slot_hdr[slot] = hdr_q;
            assign slot_rwd[slot] = rwd_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lists
    // ------------------------------------------------------------------------

    reg  [5:0]       list_head [0:LISTS-1];
    reg  [5:0]       list_tail [0:LISTS-1];
    reg  [LISTS-1:0] list_busy;
    reg  [5:0]       link      [0:63];
    wire [5:0]       park_list;
    reg              wait_busy;

    reg        pick_valid;
    reg  [5:0] pick_slot;
    reg  [5:0] pick_list;
    reg        pick_wait;
    reg  [5:0] last_list;

    reg  [LISTS-1:0] list_eligible;
    reg  [LISTS-1:0] list_after;
    reg  [5:0]       chosen_list;
    reg              chosen_valid;
    reg  [LISTS-1:0] eligible_after;
    reg  [LISTS-1:0] chosen_from;
    reg  [LISTS-1:0] chosen;
    wire             pick_enable;
    wire             pick_fire;
    wire             head_load;

    assign park_list = park_wait ? WAIT[5:0] : park_entry;
    assign list_empty = ~list_busy[TRACKER_DEPTH-1:0];

    // round robin over the answered entries and the wait list
    always @* begin
        for (i = 0; i < LISTS; i = i + 1) begin
            if (i == WAIT) begin
                list_eligible[i] = list_busy[i] && entry_free && !wait_busy;
            end
            else begin
                list_eligible[i] = list_busy[i] && entry_answered[i];
            end
            list_after[i] = i > last_list;
        end
        eligible_after = list_eligible & list_after;
        chosen_from = (|eligible_after) ? eligible_after : list_eligible;
        chosen = chosen_from & (~chosen_from + {{(LISTS-1){1'b0}}, 1'b1});
        chosen_valid = |list_eligible;
        chosen_list = 6'd0;
        for (i = 0; i < LISTS; i = i + 1) begin
            if (chosen[i]) begin
                chosen_list = chosen_list | i[5:0];
            end
        end
    end

    assign pick_enable = !pick_valid || head_load;
    assign pick_fire = pick_enable && chosen_valid;

    // the chosen list and the list that takes the park
    reg  [5:0] chosen_head;
    reg        chosen_single;
    reg  [5:0] park_tail;
    reg        park_busy;
    wire [5:0] chosen_next;

    always @* begin
        chosen_head = 6'd0;
        chosen_single = 1'b0;
        park_tail = 6'd0;
        park_busy = 1'b0;
        for (i = 0; i < LISTS; i = i + 1) begin
            if (chosen[i]) begin
                chosen_head = list_head[i];
                chosen_single = list_head[i] == list_tail[i];
            end
            if (park_list == i[5:0]) begin
                park_tail = list_tail[i];
                park_busy = list_busy[i];
            end
        end
    end

    assign chosen_next = link[chosen_head];

    // one push (park at E6) and one pop (pick) per cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            list_busy <= {LISTS{1'b0}};
        end
        else begin
            for (i = 0; i < LISTS; i = i + 1) begin
                if (park_valid && park_list == i[5:0]) begin
                    list_busy[i] <= 1'b1;
                end
                else if (pick_fire && chosen[i] && chosen_single) begin
                    list_busy[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < LISTS; i = i + 1) begin
            if (park_valid && park_list == i[5:0] && park_front) begin
                list_head[i] <= park_slot;
                if (!list_busy[i]) begin
                    list_tail[i] <= park_slot;
                end
            end
            else if (park_valid && park_list == i[5:0]) begin
                list_tail[i] <= park_slot;
                if (!list_busy[i] || (pick_fire && chosen[i] && chosen_single)) begin
                    list_head[i] <= park_slot;
                end
                else if (pick_fire && chosen[i]) begin
                    list_head[i] <= chosen_next;
                end
            end
            else if (pick_fire && chosen[i]) begin
                list_head[i] <= chosen_next;
            end
        end
    end

    // a wait-list request that parks again goes back to the front
    always @(posedge clk) begin
        if (park_valid && park_front) begin
            link[park_slot] <= list_head[WAIT];
        end
        else if (park_valid && park_busy) begin
            link[park_tail] <= park_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Pick stage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            wait_busy <= 1'b0;
            last_list <= 6'd0;
        end
        else begin
            pick_valid <= pick_fire || (pick_valid && !head_load);
            if (pick_fire) begin
                last_list <= chosen_list;
            end
            if (pick_fire && chosen[WAIT]) begin
                wait_busy <= 1'b1;
            end
            else if (wait_done) begin
                wait_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (pick_fire) begin
            pick_slot <= chosen_head;
            pick_list <= chosen_list;
            pick_wait <= chosen[WAIT];
        end
    end

    assign pick_source_valid = pick_valid && !pick_wait;
    assign pick_source_index = pick_list;

    // ------------------------------------------------------------------------
    // Replay head
    // ------------------------------------------------------------------------

    reg        head_valid;
    wire       pick_rwd;
    wire       park_write;
    wire       first_read;
    wire       reread;
    wire       macro_read;
    wire       macro_ce;
    wire [5:0] macro_addr;
    reg  [5:0] head_slot;
    reg        data_read;
    wire       head_clk;

    assign pick_rwd = slot_rwd[pick_slot];
    assign park_write = park_valid && park_rwd;

    // the credit is taken when the head loads; a RwD also needs the macro port
    assign head_load = pick_valid && (!head_valid || head_take)
                       && (pick_rwd ? (replay_rwd_credit_ok && !park_write) : replay_req_credit_ok);
    assign replay_req_issue = head_load && !pick_rwd;
    assign replay_rwd_issue = head_load && pick_rwd;
    assign replay_req_picked = pick_valid && !pick_rwd;
    assign replay_rwd_picked = pick_valid && pick_rwd;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            data_read <= 1'b0;
        end
        else begin
            head_valid <= head_load || (head_valid && !head_take);
            data_read <= macro_read;
        end
    end

    fsf_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_hdr <= slot_hdr[pick_slot];
        head_rwd <= pick_rwd;
        head_from_wait <= pick_wait;
        head_entry <= pick_list;
        head_slot <= pick_slot;
    end

    assign head_ready = head_valid && (!head_rwd || data_read);
    assign head_source_valid = head_valid && !head_from_wait;
    assign head_source_index = head_entry;

    // ------------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------------

    // A head that stays is read again, because the read data is used only in
    // the cycle right after the read.
    assign first_read = head_load && pick_rwd;
    assign reread = head_valid && head_rwd && !head_take && !park_write;
    assign macro_read = first_read || reread;
    assign macro_ce = !scan_en && (park_write || macro_read);
    assign macro_addr = park_write ? park_slot : (first_read ? pick_slot : head_slot);

    // The replay macros are clocked while a slot is parked or a park is
    // written. That covers every read, since a pick or a head needs a used
    // slot, and it comes from registers ahead of the arbiter's grant.
    wire replay_enable;
    wire replay_low_clk;
    wire replay_high_clk;

    assign replay_enable = !scan_en && (park_write || slots_used != 7'd0);

    fsf_clock_gate u_replay_low_gate (
        .clk     (clk),
        .enable  (replay_enable),
        .scan_en (scan_en),
        .gclk    (replay_low_clk)
    );

    fsf_clock_gate u_replay_high_gate (
        .clk     (clk),
        .enable  (replay_enable),
        .scan_en (scan_en),
        .gclk    (replay_high_clk)
    );

    fsf_sram_64x256 u_replay_low (
        .clk   (replay_low_clk),
        .ce    (macro_ce),
        .we    (park_write),
        .addr  (macro_addr),
        .wdata (park_data[255:0]),
        .rdata (head_data[255:0])
    );

    fsf_sram_64x256 u_replay_high (
        .clk   (replay_high_clk),
        .ce    (macro_ce),
        .we    (park_write),
        .addr  (macro_addr),
        .wdata (park_data[511:256]),
        .rdata (head_data[511:256])
    );

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            occupied <= 64'd0;
            slots_used <= 7'd0;
        end
        else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (park_valid && park_slot == i[5:0]) begin
                    occupied[i] <= 1'b1;
                end
                else if (head_take && head_slot == i[5:0]) begin
                    occupied[i] <= 1'b0;
                end
            end
            slots_used <= slots_used + {6'd0, park_valid} - {6'd0, head_take};
        end
    end

endmodule
