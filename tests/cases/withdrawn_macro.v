// ----------------------------------------------------------------------------
// withdrawn_macro.v : netlist that still holds a 256x128 macro
// ----------------------------------------------------------------------------

module withdrawn_macro (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    fakeram_256x128 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
