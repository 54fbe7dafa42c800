// ----------------------------------------------------------------------------
// fsf_ecc_encode.v : SEC-DED (64,57) encoder
// ----------------------------------------------------------------------------

module fsf_ecc_encode (
    input  wire [56:0] data,
    output wire [63:0] codeword
);

    // positions whose index has bit k set
    localparam [63:0] COVER0 = 64'hAAAA_AAAA_AAAA_AAAA;
    localparam [63:0] COVER1 = 64'hCCCC_CCCC_CCCC_CCCC;
    localparam [63:0] COVER2 = 64'hF0F0_F0F0_F0F0_F0F0;
    localparam [63:0] COVER3 = 64'hFF00_FF00_FF00_FF00;
    localparam [63:0] COVER4 = 64'hFFFF_0000_FFFF_0000;
    localparam [63:0] COVER5 = 64'hFFFF_FFFF_0000_0000;

    reg [63:0] spread;
    reg [63:1] hamming;
    integer    position;
    integer    index;

    // data bits at the positions that are not powers of two
    always @* begin
        spread = 64'b0;
        index = 0;
        for (position = 3; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                spread[position] = data[index];
                index = index + 1;
            end
        end
    end

    // check bits
    always @* begin
        hamming = spread[63:1];
        hamming[1] = ^(spread & COVER0);
        hamming[2] = ^(spread & COVER1);
        hamming[4] = ^(spread & COVER2);
        hamming[8] = ^(spread & COVER3);
        hamming[16] = ^(spread & COVER4);
        hamming[32] = ^(spread & COVER5);
    end

    assign codeword = {hamming[63:1], ^hamming[63:1]};

endmodule
