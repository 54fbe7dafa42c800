// ----------------------------------------------------------------------------
// fsf_metal_id.v : metal-programmable revision byte of the ID register
// ----------------------------------------------------------------------------
//
// Each of the eight bits has a tie-high and a tie-low cell side by side, and
// the bit's net is connected to one of them. A metal-only change sets a bit
// by reconnecting its net to the other cell, so both cells and the eight bit
// nets must reach the layout: the cells and nets carry keep, and the nets
// feed the register port's read multiplexer (Frondelite-SF Specification,
// section 17).
//
// REVISION gives the connection of each bit. Its default comes from the
// macro FSF_METAL_REVISION where that is defined, so that a description of
// a changed layout sets it without a second copy of this file.

`ifndef FSF_METAL_REVISION
`define FSF_METAL_REVISION 8'h10
`endif

module fsf_metal_id #(
    parameter [7:0] REVISION = `FSF_METAL_REVISION
) (
    output wire [7:0] revision
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            (* keep *) wire tie_high;
            (* keep *) wire tie_low;

            (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));
            (* keep *) TIELOx1_ASAP7_75t_R u_tie_low  (.L(tie_low));

            if (REVISION[bit_index]) begin : g_high
                assign revision[bit_index] = tie_high;
            end
            else begin : g_low
                assign revision[bit_index] = tie_low;
            end
        end
    endgenerate

endmodule
