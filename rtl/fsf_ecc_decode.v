// ----------------------------------------------------------------------------
// fsf_ecc_decode.v : SEC-DED (64,57) correction from a held syndrome
// ----------------------------------------------------------------------------

module fsf_ecc_decode (
    input  wire [56:0] raw_data,
    input  wire [5:0]  syndrome,
    input  wire        parity,
    output wire        single,
    output wire        double,
    output reg  [56:0] data
);

    integer position;
    integer index;

    // odd overall parity is one flipped bit at the syndrome position (0: the parity bit)
    assign single = parity;
    assign double = !parity && (syndrome != 6'd0);

    always @* begin
        data = raw_data;
        index = 0;
        for (position = 3; position < 64; position = position + 1) begin
            if ((position & (position - 1)) != 0) begin
                data[index] = raw_data[index] ^ (parity && (syndrome == position[5:0]));
                index = index + 1;
            end
        end
    end

endmodule
