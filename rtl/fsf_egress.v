// ----------------------------------------------------------------------------
// fsf_egress.v : east outputs, credits, completions, BI request input
// ----------------------------------------------------------------------------

module fsf_egress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          fwd_req_valid,
    input  wire [127:0]  fwd_req_hdr,
    input  wire          fwd_rwd_valid,
    input  wire [127:0]  fwd_rwd_hdr,
    input  wire [511:0]  fwd_rwd_data,
    output reg           e_req_valid,
    output reg  [127:0]  e_req_hdr,
    output reg           e_rwd_valid,
    output reg  [127:0]  e_rwd_hdr,
    output reg  [511:0]  e_rwd_data,
    input  wire          e_req_credit,
    input  wire          e_rwd_credit,
    input  wire [1:0]    req_credit_take,
    input  wire          req_credit_give,
    input  wire [1:0]    rwd_credit_take,
    input  wire          rwd_credit_give,
    output wire [7:0]    req_credits,
    output wire [7:0]    rwd_credits,
    input  wire          cmp_push,
    input  wire [15:0]   cmp_tag,
    output wire          cmp_room,
    output wire          e_bicmp_valid,
    input  wire          e_bicmp_ready,
    output wire [15:0]   e_bicmp_msg,
    input  wire          e_bireq_valid,
    output wire          e_bireq_ready,
    input  wire [63:0]   e_bireq_msg,
    input  wire          bireq_open,
    output wire          b0_valid,
    output wire [63:0]   b0_msg,
    input  wire          b0_take
);

    // ------------------------------------------------------------------------
    // East output registers (E6)
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            e_req_valid <= 1'b0;
            e_rwd_valid <= 1'b0;
        end
        else begin
            e_req_valid <= fwd_req_valid;
            e_rwd_valid <= fwd_rwd_valid;
        end
    end

    always @(posedge clk) begin
        if (fwd_req_valid) begin
            e_req_hdr <= fwd_req_hdr;
        end
    end

    always @(posedge clk) begin
        if (fwd_rwd_valid) begin
            e_rwd_hdr <= fwd_rwd_hdr;
            e_rwd_data <= fwd_rwd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------

    // The takes come late in the cycle from the west handshake, so the five
    // possible results are formed from the counters alone and the net change
    // of the cycle only selects one.
    reg  [7:0] req_credit_count;
    reg  [7:0] rwd_credit_count;
    reg  [7:0] req_credit_next;
    reg  [7:0] rwd_credit_next;
    wire [2:0] req_credit_step;
    wire [2:0] rwd_credit_step;

    assign req_credit_step = {2'b00, e_req_credit} + {2'b00, req_credit_give} - {1'b0, req_credit_take};
    assign rwd_credit_step = {2'b00, e_rwd_credit} + {2'b00, rwd_credit_give} - {1'b0, rwd_credit_take};

    always @(*) begin
        case (req_credit_step)
            3'b110:  req_credit_next = req_credit_count - 8'd2;
            3'b111:  req_credit_next = req_credit_count - 8'd1;
            3'b001:  req_credit_next = (req_credit_count == 8'hff) ? 8'hff : req_credit_count + 8'd1;
            3'b010:  req_credit_next = (req_credit_count[7:1] == 7'h7f) ? 8'hff : req_credit_count + 8'd2;
            default: req_credit_next = req_credit_count;
        endcase
    end

    always @(*) begin
        case (rwd_credit_step)
            3'b110:  rwd_credit_next = rwd_credit_count - 8'd2;
            3'b111:  rwd_credit_next = rwd_credit_count - 8'd1;
            3'b001:  rwd_credit_next = (rwd_credit_count == 8'hff) ? 8'hff : rwd_credit_count + 8'd1;
            3'b010:  rwd_credit_next = (rwd_credit_count[7:1] == 7'h7f) ? 8'hff : rwd_credit_count + 8'd2;
            default: rwd_credit_next = rwd_credit_count;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            req_credit_count <= 8'd0;
        end
        else begin
            req_credit_count <= req_credit_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rwd_credit_count <= 8'd0;
        end
        else begin
            rwd_credit_count <= rwd_credit_next;
        end
    end

    assign req_credits = req_credit_count;
    assign rwd_credits = rwd_credit_count;

    // ------------------------------------------------------------------------
    // Completion FIFO
    // ------------------------------------------------------------------------

    // The output register is the first of the 32 entries, so the queue
    // behind it holds 31 and its indices wrap at 30.
    reg         head_valid;
    reg  [15:0] head_tag;
    reg  [15:0] queue [0:30];
    reg  [4:0]  write_index;
    reg  [4:0]  read_index;
    reg  [4:0]  queue_count;
    reg  [15:0] queue_head;
    wire        head_free;
    wire        queue_empty;
    wire        bypass;
    wire        enqueue;
    wire        dequeue;

    assign head_free   = !head_valid || e_bicmp_ready;
    assign queue_empty = (queue_count == 5'd0);
    assign bypass      = cmp_push && head_free && queue_empty;
    assign enqueue     = cmp_push && !bypass;
    assign dequeue     = head_free && !queue_empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end
        else if (head_free) begin
            head_valid <= cmp_push || !queue_empty;
        end
    end

    // Explicit select, so that the unused index 31 reads zero
    integer entry;

    always @(*) begin
        queue_head = 16'd0;
        for (entry = 0; entry < 31; entry = entry + 1) begin
            if (read_index == entry[4:0]) begin
                queue_head = queue[entry];
            end
        end
    end

    always @(posedge clk) begin
        if (dequeue) begin
            head_tag <= queue_head;
        end
        else if (bypass) begin
            head_tag <= cmp_tag;
        end
    end

    always @(posedge clk) begin
        if (enqueue) begin
            queue[write_index] <= cmp_tag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_index <= 5'd0;
        end
        else if (enqueue) begin
            write_index <= (write_index == 5'd30) ? 5'd0 : write_index + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_index <= 5'd0;
        end
        else if (dequeue) begin
            read_index <= (read_index == 5'd30) ? 5'd0 : read_index + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
        end
        else if (enqueue && !dequeue) begin
            queue_count <= queue_count + 5'd1;
        end
        else if (dequeue && !enqueue) begin
            queue_count <= queue_count - 5'd1;
        end
    end

    assign cmp_room      = (queue_count != 5'd31);
    assign e_bicmp_valid = head_valid;
    assign e_bicmp_msg   = head_tag;

    // ------------------------------------------------------------------------
    // BI request input register (B0)
    // ------------------------------------------------------------------------

    reg         b0_full;
    reg  [63:0] b0_data;
    wire        b0_load;

    assign e_bireq_ready = bireq_open && (!b0_full || b0_take);
    assign b0_load       = e_bireq_valid && e_bireq_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            b0_full <= 1'b0;
        end
        else if (b0_load) begin
            b0_full <= 1'b1;
        end
        else if (b0_take) begin
            b0_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (b0_load) begin
            b0_data <= e_bireq_msg;
        end
    end

    assign b0_valid = b0_full;
    assign b0_msg   = b0_data;

endmodule
