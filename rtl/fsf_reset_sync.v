// ----------------------------------------------------------------------------
// fsf_reset_sync.v : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module fsf_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // These two flops keep their asynchronous clear and stay off the scan chains
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end
        else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = stage2 | test_mode;

endmodule
