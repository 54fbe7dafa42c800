// ----------------------------------------------------------------------------
// fsf_ecc_syndrome.v : SEC-DED (64,57) syndrome and raw data
// ----------------------------------------------------------------------------

module fsf_ecc_syndrome (
    input  wire [63:0] codeword,
    output wire [5:0]  syndrome,
    output wire        parity,
    output reg  [56:0] data
);

    localparam [63:0] COVER0 = 64'hAAAA_AAAA_AAAA_AAAA;
    localparam [63:0] COVER1 = 64'hCCCC_CCCC_CCCC_CCCC;
    localparam [63:0] COVER2 = 64'hF0F0_F0F0_F0F0_F0F0;
    localparam [63:0] COVER3 = 64'hFF00_FF00_FF00_FF00;
    localparam [63:0] COVER4 = 64'hFFFF_0000_FFFF_0000;
    localparam [63:0] COVER5 = 64'hFFFF_FFFF_0000_0000;

    integer position;
    integer index;

    assign syndrome[0] = ^(codeword & COVER0);
    assign syndrome[1] = ^(codeword & COVER1);
    assign syndrome[2] = ^(codeword & COVER2);
    assign syndrome[3] = ^(codeword & COVER3);
    assign syndrome[4] = ^(codeword & COVER4);
    assign syndrome[5] = ^(codeword & COVER5);
    assign parity = ^codeword;

    // uncorrected data bits
    always @* begin
        data = 57'b0;
        index = 0;
        for (position = 3; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                data[index] = codeword[position];
                index = index + 1;
            end
        end
    end

endmodule
