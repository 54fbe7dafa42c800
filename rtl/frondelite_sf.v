// ----------------------------------------------------------------------------
// frondelite_sf.v : back-invalidate security filter slice
// ----------------------------------------------------------------------------

module frondelite_sf #(
    parameter TRACKER_DEPTH = 16
) (
    input  wire         core_clk,
    input  wire         reg_clk,
    input  wire         core_rst_n,
    input  wire         reg_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         w_req_valid,
    output wire         w_req_ready,
    input  wire [127:0] w_req_hdr,
    input  wire         w_rwd_valid,
    output wire         w_rwd_ready,
    input  wire [127:0] w_rwd_hdr,
    input  wire [511:0] w_rwd_data,
    input  wire         w_birsp_valid,
    output wire         w_birsp_ready,
    input  wire [63:0]  w_birsp_msg,
    output wire         w_bisnp_valid,
    input  wire         w_bisnp_ready,
    output wire [127:0] w_bisnp_hdr,

    output wire         e_req_valid,
    input  wire         e_req_credit,
    output wire [127:0] e_req_hdr,
    output wire         e_rwd_valid,
    input  wire         e_rwd_credit,
    output wire [127:0] e_rwd_hdr,
    output wire [511:0] e_rwd_data,
    input  wire         e_bireq_valid,
    output wire         e_bireq_ready,
    input  wire [63:0]  e_bireq_msg,
    output wire         e_bicmp_valid,
    input  wire         e_bicmp_ready,
    output wire [15:0]  e_bicmp_msg,

    input  wire         csr_req,
    input  wire         csr_we,
    input  wire [7:0]   csr_addr,
    input  wire [31:0]  csr_wdata,
    output wire         csr_ack,
    output wire [31:0]  csr_rdata
);

    genvar bank;

    // the chains are stitched in layout
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    wire  rst_n;

    fsf_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    // ------------------------------------------------------------------------
    // Port handshakes in reset
    // ------------------------------------------------------------------------

    // The synchronized reset asserts at once, so these gates close every
    // handshake from the first edge of a reset, before the registers clear.
    wire w_req_ready_q;
    wire w_rwd_ready_q;
    wire w_birsp_ready_q;
    wire w_bisnp_valid_q;
    wire e_req_valid_q;
    wire e_rwd_valid_q;
    wire e_bicmp_valid_q;
    wire e_bireq_ready_q;

    assign w_req_ready = w_req_ready_q & rst_n;
    assign w_rwd_ready = w_rwd_ready_q & rst_n;
    assign w_birsp_ready = w_birsp_ready_q & rst_n;
    assign w_bisnp_valid = w_bisnp_valid_q & rst_n;
    assign e_req_valid = e_req_valid_q & rst_n;
    assign e_rwd_valid = e_rwd_valid_q & rst_n;
    assign e_bicmp_valid = e_bicmp_valid_q & rst_n;
    assign e_bireq_ready = e_bireq_ready_q & rst_n;

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    // configuration and status
    wire [1:0]  cfg_slice;
    wire [11:0] cfg_bi_id;
    wire [15:0] cfg_quiet;
    wire        inj_single;
    wire        inj_double;
    wire [5:0]  inj_bit_a;
    wire [5:0]  inj_bit_b;
    wire        inj_applied;
    wire        sweep_done;
    wire        quiet_over;
    wire [5:0]  tracker_used;
    wire [6:0]  slots_used;
    wire        inc_wb_unowned;
    wire        inc_birsp_nomatch;
    wire        inc_birsp_stale;
    wire        inc_birsp_badid;
    wire        inc_birsp_quiet;
    wire [1:0]  inc_ecc_corrected;
    wire [1:0]  inc_ecc_uncorrected;

    // banks
    wire [7:0]   bank_init_done;
    wire [7:0]   bank_room;
    wire [7:0]   bank_issue;
    wire [7:0]   bank_l1_valid;
    wire [7:0]   bank_e5_valid;
    wire [15:0]  bank_hit;
    wire [15:0]  bank_valid;
    wire [263:0] bank_tag0;
    wire [263:0] bank_tag1;
    wire [15:0]  bank_state0;
    wire [15:0]  bank_state1;
    wire [95:0]  bank_rid0;
    wire [95:0]  bank_rid1;
    wire [15:0]  bank_ecc_single;
    wire [15:0]  bank_ecc_double;
    wire         e5_write;
    wire [7:0]   e5_set;
    wire         e5_way;
    wire [56:0]  e5_data;
    wire [63:0]  e5_flip;

    // credits and east
    wire [7:0]   req_credits;
    wire [7:0]   rwd_credits;
    wire [1:0]   req_credit_take;
    wire [1:0]   rwd_credit_take;
    wire         req_credit_give;
    wire         rwd_credit_give;
    wire         replay_req_credit_ok;
    wire         replay_rwd_credit_ok;
    wire         replay_req_picked;
    wire         replay_rwd_picked;
    wire         replay_req_issue;
    wire         replay_rwd_issue;
    wire         fwd_req_valid;
    wire         fwd_rwd_valid;
    wire [127:0] fwd_hdr;
    wire [511:0] fwd_data;
    wire         lane_release;

    // BI request and completion
    wire        bireq_open;
    wire        b0_valid;
    wire [63:0] b0_msg;
    wire        b0_take;
    wire        cmp_push;
    wire [15:0] cmp_tag;
    wire        cmp_room;

    // BIRsp
    wire                     birsp_valid;
    wire [63:0]              birsp_msg;
    wire [TRACKER_DEPTH-1:0] birsp_select;
    wire                     birsp_lane;
    wire                     birsp_consume;
    wire [43:0]              birsp_line;
    wire                     birsp_take;

    // L1
    wire         load_lookup;
    wire         load_birsp;
    wire [43:0]  cand_line;
    wire         cand_replay;
    wire         cand_from_wait;
    wire [5:0]   cand_source;
    wire         l1_valid;
    wire         l1_rwd;
    wire         l1_birsp;
    wire         l1_replay;
    wire         l1_from_wait;
    wire [5:0]   l1_source;
    wire [127:0] l1_hdr;
    wire [511:0] l1_data;
    wire [43:0]  l2_line;
    wire [43:0]  l3_line;
    wire [43:0]  l4_line;

    // decision
    wire                     l4_match_valid;
    wire [5:0]               l4_match_index;
    wire [1:0]               l4_match_state;
    wire                     l4_match_record;
    wire [1:0]               l4_match_record_state;
    wire [11:0]              l4_match_record_rid;
    wire [32:0]              victim_tag;
    wire                     victim_hit;
    wire [5:0]               victim_index;
    wire [TRACKER_DEPTH-1:0] victim_older;
    wire                     spare_valid;
    wire [5:0]               spare_index;
    wire                     holder_same_b1;
    wire                     victim_same_b1;

    // E5
    wire                     e5_match_valid;
    wire [5:0]               e5_match_index;
    wire                     e5_source_valid;
    wire [5:0]               e5_source_index;
    wire                     e5_alloc;
    wire [5:0]               e5_alloc_index;
    wire [43:0]              e5_alloc_line;
    wire                     e5_b1_same;
    wire [TRACKER_DEPTH-1:0] e5_supersede;
    wire                     e5_record;
    wire [5:0]               e5_record_index;
    wire [1:0]               e5_record_state;
    wire [11:0]              e5_record_rid;

    // serializer
    wire                     park_valid;
    wire                     park_rwd;
    wire                     park_wait;
    wire                     park_front;
    wire [5:0]               park_entry;
    wire [127:0]             park_hdr;
    wire [511:0]             park_data;
    wire                     wait_done;
    wire [TRACKER_DEPTH-1:0] entry_answered;
    wire                     entry_free;
    wire [TRACKER_DEPTH-1:0] list_empty;
    wire                     pick_source_valid;
    wire [5:0]               pick_source_index;
    wire                     head_source_valid;
    wire [5:0]               head_source_index;
    wire                     head_ready;
    wire                     head_rwd;
    wire                     head_from_wait;
    wire [5:0]               head_entry;
    wire [127:0]             head_hdr;
    wire [511:0]             head_data;
    wire                     head_take;

    // ------------------------------------------------------------------------
    // West column
    // ------------------------------------------------------------------------

    fsf_ingress #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_ingress (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .w_req_valid          (w_req_valid),
        .w_req_ready          (w_req_ready_q),
        .w_req_hdr            (w_req_hdr),
        .w_rwd_valid          (w_rwd_valid),
        .w_rwd_ready          (w_rwd_ready_q),
        .w_rwd_hdr            (w_rwd_hdr),
        .w_rwd_data           (w_rwd_data),
        .w_birsp_valid        (w_birsp_valid),
        .w_birsp_ready        (w_birsp_ready_q),
        .w_birsp_msg          (w_birsp_msg),
        .bank_init_done       (bank_init_done),
        .cfg_quiet            (cfg_quiet),
        .sweep_done           (sweep_done),
        .quiet_over           (quiet_over),
        .req_credits          (req_credits),
        .rwd_credits          (rwd_credits),
        .e_req_credit         (e_req_credit),
        .e_rwd_credit         (e_rwd_credit),
        .req_credit_give      (req_credit_give),
        .rwd_credit_give      (rwd_credit_give),
        .req_credit_take      (req_credit_take),
        .rwd_credit_take      (rwd_credit_take),
        .replay_req_credit_ok (replay_req_credit_ok),
        .replay_rwd_credit_ok (replay_rwd_credit_ok),
        .replay_req_issue     (replay_req_issue),
        .replay_rwd_issue     (replay_rwd_issue),
        .replay_req_picked    (replay_req_picked),
        .replay_rwd_picked    (replay_rwd_picked),
        .lane_release         (lane_release),
        .head_ready           (head_ready),
        .head_rwd             (head_rwd),
        .head_from_wait       (head_from_wait),
        .head_entry           (head_entry),
        .head_hdr             (head_hdr),
        .head_data            (head_data),
        .head_take            (head_take),
        .birsp_valid          (birsp_valid),
        .birsp_msg            (birsp_msg),
        .birsp_select         (birsp_select),
        .birsp_lane           (birsp_lane),
        .birsp_consume        (birsp_consume),
        .birsp_line           (birsp_line),
        .birsp_take           (birsp_take),
        .load_lookup          (load_lookup),
        .load_birsp           (load_birsp),
        .cand_line            (cand_line),
        .cand_replay          (cand_replay),
        .cand_from_wait       (cand_from_wait),
        .cand_source          (cand_source),
        .bank_room            (bank_room),
        .bank_issue           (bank_issue),
        .bank_l1_valid        (bank_l1_valid),
        .l1_valid             (l1_valid),
        .l1_rwd               (l1_rwd),
        .l1_birsp             (l1_birsp),
        .l1_replay            (l1_replay),
        .l1_from_wait         (l1_from_wait),
        .l1_source            (l1_source),
        .l1_hdr               (l1_hdr),
        .l1_data              (l1_data)
    );

    fsf_tracker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_tracker (
        .clk                   (core_clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .cfg_slice             (cfg_slice),
        .cfg_bi_id             (cfg_bi_id),
        .sweep_done            (sweep_done),
        .quiet_over            (quiet_over),
        .tracker_used          (tracker_used),
        .b0_valid              (b0_valid),
        .b0_msg                (b0_msg),
        .b0_take               (b0_take),
        .bireq_open            (bireq_open),
        .birsp_valid           (birsp_valid),
        .birsp_msg             (birsp_msg),
        .birsp_select          (birsp_select),
        .birsp_lane            (birsp_lane),
        .birsp_consume         (birsp_consume),
        .birsp_line            (birsp_line),
        .birsp_take            (birsp_take),
        .inc_birsp_nomatch     (inc_birsp_nomatch),
        .inc_birsp_stale       (inc_birsp_stale),
        .inc_birsp_badid       (inc_birsp_badid),
        .inc_birsp_quiet       (inc_birsp_quiet),
        .load_lookup           (load_lookup),
        .load_birsp            (load_birsp),
        .cand_line             (cand_line),
        .cand_replay           (cand_replay),
        .cand_from_wait        (cand_from_wait),
        .cand_source           (cand_source),
        .l1_line               (l1_hdr[51:8]),
        .l2_line               (l2_line),
        .l3_line               (l3_line),
        .l4_line               (l4_line),
        .l4_match_valid        (l4_match_valid),
        .l4_match_index        (l4_match_index),
        .l4_match_state        (l4_match_state),
        .l4_match_record       (l4_match_record),
        .l4_match_record_state (l4_match_record_state),
        .l4_match_record_rid   (l4_match_record_rid),
        .victim_tag            (victim_tag),
        .victim_hit            (victim_hit),
        .victim_index          (victim_index),
        .victim_older          (victim_older),
        .spare_valid           (spare_valid),
        .spare_index           (spare_index),
        .holder_same_b1        (holder_same_b1),
        .victim_same_b1        (victim_same_b1),
        .e5_match_valid        (e5_match_valid),
        .e5_match_index        (e5_match_index),
        .e5_source_valid       (e5_source_valid),
        .e5_source_index       (e5_source_index),
        .e5_alloc              (e5_alloc),
        .e5_alloc_index        (e5_alloc_index),
        .e5_alloc_line         (e5_alloc_line),
        .e5_b1_same            (e5_b1_same),
        .e5_supersede          (e5_supersede),
        .e5_record             (e5_record),
        .e5_record_index       (e5_record_index),
        .e5_record_state       (e5_record_state),
        .e5_record_rid         (e5_record_rid),
        .list_empty            (list_empty),
        .pick_source_valid     (pick_source_valid),
        .pick_source_index     (pick_source_index),
        .head_source_valid     (head_source_valid),
        .head_source_index     (head_source_index),
        .entry_answered        (entry_answered),
        .entry_free            (entry_free),
        .cmp_push              (cmp_push),
        .cmp_tag               (cmp_tag),
        .cmp_room              (cmp_room),
        .w_bisnp_valid         (w_bisnp_valid_q),
        .w_bisnp_ready         (w_bisnp_ready),
        .w_bisnp_hdr           (w_bisnp_hdr)
    );

    // ------------------------------------------------------------------------
    // Ownership table
    // ------------------------------------------------------------------------

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [32:0] tag0;
            wire [32:0] tag1;
            wire [1:0]  state0;
            wire [1:0]  state1;
            wire [11:0] rid0;
            wire [11:0] rid1;

            fsf_bank u_bank (
                .clk           (core_clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .init_done     (bank_init_done[bank]),
                .room          (bank_room[bank]),
                .issue         (bank_issue[bank]),
                .l1_valid      (bank_l1_valid[bank]),
                .l1_set        (l1_hdr[18:11]),
                .l1_tag        (l1_hdr[51:19]),
                .l4_hit        (bank_hit[bank * 2 +: 2]),
                .l4_valid      (bank_valid[bank * 2 +: 2]),
                .l4_tag0       (tag0),
                .l4_tag1       (tag1),
                .l4_state0     (state0),
                .l4_state1     (state1),
                .l4_rid0       (rid0),
                .l4_rid1       (rid1),
                .l4_ecc_single (bank_ecc_single[bank * 2 +: 2]),
                .l4_ecc_double (bank_ecc_double[bank * 2 +: 2]),
                .e5_valid      (bank_e5_valid[bank]),
                .e5_write      (e5_write),
                .e5_set        (e5_set),
                .e5_way        (e5_way),
                .e5_data       (e5_data),
                .e5_flip       (e5_flip)
            );

            assign bank_tag0[bank * 33 +: 33] = tag0;
            assign bank_tag1[bank * 33 +: 33] = tag1;
            assign bank_state0[bank * 2 +: 2] = state0;
            assign bank_state1[bank * 2 +: 2] = state1;
            assign bank_rid0[bank * 12 +: 12] = rid0;
            assign bank_rid1[bank * 12 +: 12] = rid1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Central band
    // ------------------------------------------------------------------------

    fsf_checker #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_checker (
        .clk                   (core_clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .l1_valid              (l1_valid),
        .l1_rwd                (l1_rwd),
        .l1_birsp              (l1_birsp),
        .l1_replay             (l1_replay),
        .l1_from_wait          (l1_from_wait),
        .l1_source             (l1_source),
        .l1_hdr                (l1_hdr),
        .l1_data               (l1_data),
        .l2_line               (l2_line),
        .l3_line               (l3_line),
        .l4_line               (l4_line),
        .bank_hit              (bank_hit),
        .bank_valid            (bank_valid),
        .bank_tag0             (bank_tag0),
        .bank_tag1             (bank_tag1),
        .bank_state0           (bank_state0),
        .bank_state1           (bank_state1),
        .bank_rid0             (bank_rid0),
        .bank_rid1             (bank_rid1),
        .bank_ecc_single       (bank_ecc_single),
        .bank_ecc_double       (bank_ecc_double),
        .bank_e5_valid         (bank_e5_valid),
        .e5_write              (e5_write),
        .e5_set                (e5_set),
        .e5_way                (e5_way),
        .e5_data               (e5_data),
        .e5_flip               (e5_flip),
        .l4_match_valid        (l4_match_valid),
        .l4_match_index        (l4_match_index),
        .l4_match_state        (l4_match_state),
        .l4_match_record       (l4_match_record),
        .l4_match_record_state (l4_match_record_state),
        .l4_match_record_rid   (l4_match_record_rid),
        .victim_tag            (victim_tag),
        .victim_hit            (victim_hit),
        .victim_index          (victim_index),
        .victim_older          (victim_older),
        .spare_valid           (spare_valid),
        .spare_index           (spare_index),
        .holder_same_b1        (holder_same_b1),
        .victim_same_b1        (victim_same_b1),
        .e5_match_valid        (e5_match_valid),
        .e5_match_index        (e5_match_index),
        .e5_source_valid       (e5_source_valid),
        .e5_source_index       (e5_source_index),
        .e5_alloc              (e5_alloc),
        .e5_alloc_index        (e5_alloc_index),
        .e5_alloc_line         (e5_alloc_line),
        .e5_b1_same            (e5_b1_same),
        .e5_supersede          (e5_supersede),
        .e5_record             (e5_record),
        .e5_record_index       (e5_record_index),
        .e5_record_state       (e5_record_state),
        .e5_record_rid         (e5_record_rid),
        .park_valid            (park_valid),
        .park_rwd              (park_rwd),
        .park_wait             (park_wait),
        .park_front            (park_front),
        .park_entry            (park_entry),
        .park_hdr              (park_hdr),
        .park_data             (park_data),
        .wait_done             (wait_done),
        .lane_release          (lane_release),
        .req_credit_give       (req_credit_give),
        .rwd_credit_give       (rwd_credit_give),
        .fwd_req_valid         (fwd_req_valid),
        .fwd_rwd_valid         (fwd_rwd_valid),
        .fwd_hdr               (fwd_hdr),
        .fwd_data              (fwd_data),
        .inj_single            (inj_single),
        .inj_double            (inj_double),
        .inj_bit_a             (inj_bit_a),
        .inj_bit_b             (inj_bit_b),
        .inj_applied           (inj_applied),
        .inc_wb_unowned        (inc_wb_unowned),
        .inc_ecc_corrected     (inc_ecc_corrected),
        .inc_ecc_uncorrected   (inc_ecc_uncorrected)
    );

    // ------------------------------------------------------------------------
    // East column
    // ------------------------------------------------------------------------

    fsf_serializer #(
        .TRACKER_DEPTH (TRACKER_DEPTH)
    ) u_serializer (
        .clk                  (core_clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .park_valid           (park_valid),
        .park_rwd             (park_rwd),
        .park_wait            (park_wait),
        .park_front           (park_front),
        .park_entry           (park_entry),
        .park_hdr             (park_hdr),
        .park_data            (park_data),
        .entry_answered       (entry_answered),
        .entry_free           (entry_free),
        .list_empty           (list_empty),
        .pick_source_valid    (pick_source_valid),
        .pick_source_index    (pick_source_index),
        .head_source_valid    (head_source_valid),
        .head_source_index    (head_source_index),
        .wait_done            (wait_done),
        .replay_req_credit_ok (replay_req_credit_ok),
        .replay_rwd_credit_ok (replay_rwd_credit_ok),
        .replay_req_issue     (replay_req_issue),
        .replay_rwd_issue     (replay_rwd_issue),
        .replay_req_picked    (replay_req_picked),
        .replay_rwd_picked    (replay_rwd_picked),
        .head_ready           (head_ready),
        .head_rwd             (head_rwd),
        .head_from_wait       (head_from_wait),
        .head_entry           (head_entry),
        .head_hdr             (head_hdr),
        .head_data            (head_data),
        .head_take            (head_take),
        .slots_used           (slots_used)
    );

    fsf_egress u_egress (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .fwd_req_valid   (fwd_req_valid),
        .fwd_req_hdr     (fwd_hdr),
        .fwd_rwd_valid   (fwd_rwd_valid),
        .fwd_rwd_hdr     (fwd_hdr),
        .fwd_rwd_data    (fwd_data),
        .e_req_valid     (e_req_valid_q),
        .e_req_hdr       (e_req_hdr),
        .e_rwd_valid     (e_rwd_valid_q),
        .e_rwd_hdr       (e_rwd_hdr),
        .e_rwd_data      (e_rwd_data),
        .e_req_credit    (e_req_credit),
        .e_rwd_credit    (e_rwd_credit),
        .req_credit_take (req_credit_take),
        .req_credit_give (req_credit_give),
        .rwd_credit_take (rwd_credit_take),
        .rwd_credit_give (rwd_credit_give),
        .req_credits     (req_credits),
        .rwd_credits     (rwd_credits),
        .cmp_push        (cmp_push),
        .cmp_tag         (cmp_tag),
        .cmp_room        (cmp_room),
        .e_bicmp_valid   (e_bicmp_valid_q),
        .e_bicmp_ready   (e_bicmp_ready),
        .e_bicmp_msg     (e_bicmp_msg),
        .e_bireq_valid   (e_bireq_valid),
        .e_bireq_ready   (e_bireq_ready_q),
        .e_bireq_msg     (e_bireq_msg),
        .bireq_open      (bireq_open),
        .b0_valid        (b0_valid),
        .b0_msg          (b0_msg),
        .b0_take         (b0_take)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    fsf_csr u_csr (
        .core_clk            (core_clk),
        .reg_clk             (reg_clk),
        .core_rst_n          (core_rst_n),
        .reg_rst_n           (reg_rst_n),
        .test_mode           (test_mode),
        .core_reset_n        (rst_n),
        .csr_req             (csr_req),
        .csr_we              (csr_we),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_ack             (csr_ack),
        .csr_rdata           (csr_rdata),
        .cfg_slice           (cfg_slice),
        .cfg_bi_id           (cfg_bi_id),
        .cfg_quiet           (cfg_quiet),
        .inj_single          (inj_single),
        .inj_double          (inj_double),
        .inj_bit_a           (inj_bit_a),
        .inj_bit_b           (inj_bit_b),
        .inj_applied         (inj_applied),
        .sweep_done          (sweep_done),
        .quiet_over          (quiet_over),
        .tracker_used        (tracker_used),
        .slots_used          (slots_used),
        .inc_wb_unowned      (inc_wb_unowned),
        .inc_birsp_nomatch   (inc_birsp_nomatch),
        .inc_birsp_stale     (inc_birsp_stale),
        .inc_birsp_badid     (inc_birsp_badid),
        .inc_birsp_quiet     (inc_birsp_quiet),
        .inc_ecc_corrected   (inc_ecc_corrected),
        .inc_ecc_uncorrected (inc_ecc_uncorrected)
    );

endmodule
