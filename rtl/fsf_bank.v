// ----------------------------------------------------------------------------
// fsf_bank.v : ownership-table bank with write buffer
// ----------------------------------------------------------------------------

module fsf_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         init_done,
    output wire         room,
    input  wire         issue,
    input  wire         l1_valid,
    input  wire [7:0]   l1_set,
    input  wire [32:0]  l1_tag,
    output reg  [1:0]   l4_hit,
    output reg  [1:0]   l4_valid,
    output reg  [32:0]  l4_tag0,
    output reg  [32:0]  l4_tag1,
    output reg  [1:0]   l4_state0,
    output reg  [1:0]   l4_state1,
    output reg  [11:0]  l4_rid0,
    output reg  [11:0]  l4_rid1,
    output reg  [1:0]   l4_ecc_single,
    output reg  [1:0]   l4_ecc_double,
    input  wire         e5_valid,
    input  wire         e5_write,
    input  wire [7:0]   e5_set,
    input  wire         e5_way,
    input  wire [56:0]  e5_data,
    input  wire [63:0]  e5_flip
);

    // Four reservations leave at most two writes buffered, given that no
    // lookup arrives before the sweep is over.
    localparam [2:0] RESERVATIONS = 3'd4;
    localparam       BUFFER_DEPTH = 2;

    // ------------------------------------------------------------------------
    // Initialization sweep
    // ------------------------------------------------------------------------

    reg [7:0] sweep_set;
    reg       sweep_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_set <= 8'd0;
            sweep_done <= 1'b0;
        end
        else if (!sweep_done && !scan_en && !l1_valid) begin
            sweep_set <= sweep_set + 8'd1;
            sweep_done <= (sweep_set == 8'hff);
        end
    end

    assign init_done = sweep_done;

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------

    reg  [BUFFER_DEPTH-1:0] entry_valid;
    reg  [7:0]              entry_set [0:BUFFER_DEPTH-1];
    reg                     entry_way [0:BUFFER_DEPTH-1];
    reg  [46:0]             entry_data [0:BUFFER_DEPTH-1];
    reg  [63:0]             entry_code [0:BUFFER_DEPTH-1];

    wire        sweeping;
    wire        drain;
    wire        way0_ce;
    wire        way1_ce;
    wire        way0_we;
    wire        way1_we;
    wire [7:0]  write_addr;
    wire [7:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] way_rdata [0:1];

    // a read of this bank comes first, then the sweep, then a drain of the oldest entry
    assign sweeping = !sweep_done;
    assign drain = sweep_done && !scan_en && !l1_valid && entry_valid[0];

    assign way0_ce = !scan_en && (l1_valid || sweeping || (entry_valid[0] && !entry_way[0]));
    assign way1_ce = !scan_en && (l1_valid || sweeping || (entry_valid[0] && entry_way[0]));
    assign way0_we = !l1_valid && (sweeping || (entry_valid[0] && !entry_way[0]));
    assign way1_we = !l1_valid && (sweeping || (entry_valid[0] && entry_way[0]));
    assign write_addr = sweeping ? sweep_set : entry_set[0];
    assign macro_addr = l1_valid ? l1_set : write_addr;
    assign macro_wdata = sweeping ? 64'b0 : entry_code[0];

    // The pair shares one gate, open in every cycle in which either way is
    // read or written. Both chip enables come from registers, so the gate
    // takes no lookup result of its own cycle.
    wire pair_clk;

    fsf_clock_gate u_pair_gate (
        .clk     (clk),
        .enable  (way0_ce || way1_ce),
        .scan_en (scan_en),
        .gclk    (pair_clk)
    );

    fsf_sram_256x64 u_way0 (
        .clk   (pair_clk),
        .ce    (way0_ce),
        .we    (way0_we),
        .addr  (macro_addr),
        .wdata (macro_wdata),
        .rdata (way_rdata[0])
    );

    fsf_sram_256x64 u_way1 (
        .clk   (pair_clk),
        .ce    (way1_ce),
        .we    (way1_we),
        .addr  (macro_addr),
        .wdata (macro_wdata),
        .rdata (way_rdata[1])
    );

    // ------------------------------------------------------------------------
    // Reservation count
    // ------------------------------------------------------------------------

    reg  [2:0] count;
    wire       unreserve;

    assign unreserve = e5_valid && !e5_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
        end
        else begin
            count <= count + {2'b0, issue} - {2'b0, unreserve} - {2'b0, drain};
        end
    end

    assign room = count < RESERVATIONS;

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    wire                    push;
    wire [63:0]             push_encoded;
    wire [63:0]             push_code;
    reg  [BUFFER_DEPTH-1:0] shifted_valid;
    reg  [BUFFER_DEPTH-1:0] push_slot;
    integer                 next_slot;

    assign push = e5_valid && e5_write;

    fsf_ecc_encode u_encode (
        .data     (e5_data),
        .codeword (push_encoded)
    );

    assign push_code = push_encoded ^ e5_flip;

    // entry 0 is the oldest, and a new write takes the first free entry after the shift
    always @* begin
        shifted_valid = drain ? entry_valid >> 1 : entry_valid;
        push_slot[0] = push && !shifted_valid[0];
        for (next_slot = 1; next_slot < BUFFER_DEPTH; next_slot = next_slot + 1) begin
            push_slot[next_slot] = push && shifted_valid[next_slot - 1] && !shifted_valid[next_slot];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= {BUFFER_DEPTH{1'b0}};
        end
        else begin
            entry_valid <= shifted_valid | push_slot;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin : g_entry
            wire [7:0]  next_set;
            wire        next_way;
            wire [46:0] next_data;
            wire [63:0] next_code;

            if (slot < BUFFER_DEPTH - 1) begin : g_follow
                assign next_set = entry_set[slot + 1];
                assign next_way = entry_way[slot + 1];
                assign next_data = entry_data[slot + 1];
                assign next_code = entry_code[slot + 1];
            end
            else begin : g_last
                assign next_set = entry_set[slot];
                assign next_way = entry_way[slot];
                assign next_data = entry_data[slot];
                assign next_code = entry_code[slot];
            end

            wire entry_clk;

            fsf_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (push_slot[slot] || drain),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (push_slot[slot]) begin
                    entry_set[slot] <= e5_set;
                    entry_way[slot] <= e5_way;
                    entry_data[slot] <= e5_data[46:0];
                    entry_code[slot] <= push_code;
                end
                else begin
                    entry_set[slot] <= next_set;
                    entry_way[slot] <= next_way;
                    entry_data[slot] <= next_data;
                    entry_code[slot] <= next_code;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Last drained entry
    // ------------------------------------------------------------------------

    // A lookup reads at the edge after L1, and no drain can share that edge,
    // so an entry that drained at the edge before the merge cycle is exactly
    // the one the macro read missed.
    reg        drained_valid;
    reg [7:0]  drained_set;
    reg        drained_way;
    reg [46:0] drained_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            drained_valid <= 1'b0;
        end
        else begin
            drained_valid <= drain;
        end
    end

    wire drained_clk;

    fsf_clock_gate u_drained_gate (
        .clk     (clk),
        .enable  (drain),
        .scan_en (scan_en),
        .gclk    (drained_clk)
    );

    always @(posedge drained_clk) begin
        drained_set <= entry_set[0];
        drained_way <= entry_way[0];
        drained_data <= entry_data[0];
    end

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    // Each stage's registers load only behind a lookup of this bank, and
    // the checker reads a bank's L4 outputs only for such a lookup.
    reg        l2_valid;
    reg        l3_valid;
    reg [7:0]  l2_set;
    reg [32:0] l2_tag;
    reg [7:0]  l3_set;
    reg [32:0] l3_tag;
    wire       l2_clk;
    wire       l3_clk;
    wire       l4_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
        end
        else begin
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
        end
    end

    fsf_clock_gate u_l2_gate (
        .clk     (clk),
        .enable  (l1_valid),
        .scan_en (scan_en),
        .gclk    (l2_clk)
    );

    fsf_clock_gate u_l3_gate (
        .clk     (clk),
        .enable  (l2_valid),
        .scan_en (scan_en),
        .gclk    (l3_clk)
    );

    fsf_clock_gate u_l4_gate (
        .clk     (clk),
        .enable  (l3_valid),
        .scan_en (scan_en),
        .gclk    (l4_clk)
    );

    always @(posedge l2_clk) begin
        l2_set <= l1_set;
        l2_tag <= l1_tag;
    end

    always @(posedge l3_clk) begin
        l3_set <= l2_set;
        l3_tag <= l2_tag;
    end

    wire [46:0] merged [0:1];
    wire [1:0]  merged_hit;
    wire [1:0]  read_single;
    wire [1:0]  read_double;
    wire        e5_hit;

    // the E5 tag compare runs beside the merge of the older writes
    assign e5_hit = (e5_data[34:33] != 2'b00) && (e5_data[32:0] == l3_tag);

    genvar way;
    generate
        for (way = 0; way < 2; way = way + 1) begin : g_way
            localparam [0:0] WAY = way;

            wire [5:0]  syndrome;
            wire        parity;
            wire [56:0] raw_data;
            reg  [5:0]  l3_syndrome;
            reg         l3_parity;
            reg  [46:0] l3_data;
            wire [56:0] corrected;
            wire [46:0] read_record;
            reg  [46:0] record;
            wire        e5_here;
            integer     index;

            // L3: syndrome and raw data
            fsf_ecc_syndrome u_syndrome (
                .codeword (way_rdata[way]),
                .syndrome (syndrome),
                .parity   (parity),
                .data     (raw_data)
            );

            always @(posedge l3_clk) begin
                l3_syndrome <= syndrome;
                l3_parity <= parity;
                l3_data <= raw_data[46:0];
            end

            // L4: correction
            fsf_ecc_decode u_decode (
                .raw_data ({10'b0, l3_data}),
                .syndrome (l3_syndrome),
                .parity   (l3_parity),
                .single   (read_single[way]),
                .double   (read_double[way]),
                .data     (corrected)
            );

            assign read_record = {corrected[46:35], corrected[34:33] & {2{!read_double[way]}}, corrected[32:0]};

            // L4: merge of the older writes, oldest first
            always @* begin
                record = read_record;
                if (drained_valid && drained_set == l3_set && drained_way == WAY) begin
                    record = drained_data;
                end
                for (index = 0; index < BUFFER_DEPTH; index = index + 1) begin
                    if (entry_valid[index] && entry_set[index] == l3_set && entry_way[index] == WAY) begin
                        record = entry_data[index];
                    end
                end
            end

            // the write in E5 is the youngest and arrives late, so it is selected last
            assign e5_here = e5_valid && e5_write && e5_set == l3_set && e5_way == WAY;
            assign merged[way] = e5_here ? e5_data[46:0] : record;
            assign merged_hit[way] = e5_here ? e5_hit : ((record[34:33] != 2'b00) && (record[32:0] == l3_tag));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // L4 outputs
    // ------------------------------------------------------------------------

    always @(posedge l4_clk) begin
        l4_hit <= merged_hit;
        l4_valid[0] <= merged[0][34:33] != 2'b00;
        l4_valid[1] <= merged[1][34:33] != 2'b00;
        l4_tag0 <= merged[0][32:0];
        l4_tag1 <= merged[1][32:0];
        l4_state0 <= merged[0][34:33];
        l4_state1 <= merged[1][34:33];
        l4_rid0 <= merged[0][46:35];
        l4_rid1 <= merged[1][46:35];
        l4_ecc_single <= read_single;
        l4_ecc_double <= read_double;
    end

endmodule
