// ----------------------------------------------------------------------------
// fsf_skid.v : two-entry west skid register
// ----------------------------------------------------------------------------

module fsf_skid #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_data,
    output wire             room_next
);

    reg              tail_valid;
    reg  [WIDTH-1:0] tail_data;
    wire             head_load;
    wire             tail_load;
    wire             tail_valid_next;
    wire             head_clk;
    wire             tail_clk;

    // entry 0 is the head, so the match compare sees a plain register
    assign head_load = (pop && tail_valid) || (push && (!head_valid || (pop && !tail_valid)));
    assign tail_load = push && (pop ? tail_valid : head_valid);
    assign tail_valid_next = tail_load || (tail_valid && !pop);
    assign room_next = !tail_valid_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end
        else begin
            head_valid <= (head_valid && !pop) || tail_valid || push;
            tail_valid <= tail_valid_next;
        end
    end

    fsf_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    fsf_clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_load),
        .scan_en (scan_en),
        .gclk    (tail_clk)
    );

    // a full skid refills its head only from the tail
    always @(posedge head_clk) begin
        head_data <= tail_valid ? tail_data : push_data;
    end

    always @(posedge tail_clk) begin
        tail_data <= push_data;
    end

endmodule
