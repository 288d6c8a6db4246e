module crc16 (
    input  wire [15:0] crc_in,
    input  wire [15:0] data,
    output reg  [15:0] crc_out
);

    // ccitt polynomial 0x1021, data msb first
    integer bit_index;
    reg     feedback;

    always @* begin
        crc_out = crc_in;
        feedback = 1'b0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
            feedback = crc_out[15] ^ data[bit_index];
            crc_out = {crc_out[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
        end
    end

endmodule
