// ----------------------------------------------------------------------------
// fsf_clock_gate_box.v : clock gate ports for the proofs
// ----------------------------------------------------------------------------

module fsf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

endmodule
