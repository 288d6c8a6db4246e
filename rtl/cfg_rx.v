module cfg_rx #(
    parameter DATA_WORDS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_en,
    input  wire                     link_up,
    input  wire                     word_valid,
    input  wire [15:0]              word_data,
    output reg                      packet_valid,
    output reg                      packet_error,
    output reg  [3:0]               header_hop,
    output reg  [3:0]               header_op,
    output reg  [3:0]               header_len,
    output reg  [4:0]               data_count,
    output wire [15:0]              word1,
    output wire [16*DATA_WORDS-1:0] data_words
);

    reg        receiving;
    reg  [4:0] word_index;
    reg  [4:0] last_index;
    reg  [15:0] crc;

    wire        header_seen = (word_data[15:12] == 4'hA);
    wire [3:0]  new_op = word_data[7:4];
    wire [3:0]  new_len = word_data[3:0];
    wire        new_has_data = (new_op == 4'd1) | (new_op == 4'd2) | (new_op == 4'd9);
    wire [4:0]  new_count = new_has_data ? ({1'b0, new_len} + 5'd1) : 5'd0;
    wire        last_word = (word_index == last_index);
    wire        crc_match = (crc == word_data);
    wire        op_known = (header_op == 4'd1) | (header_op == 4'd2) | (header_op == 4'd3) | (header_op == 4'd4) | (header_op == 4'd8) | (header_op == 4'd9);
    wire        packet_fits = (data_count <= DATA_WORDS);
    wire        packet_good = crc_match & op_known & packet_fits;

    wire [15:0] crc_seed = receiving ? crc : 16'hFFFF;
    wire [15:0] crc_next;

    crc16 u_crc (
        .crc_in  (crc_seed),
        .data    (word_data),
        .crc_out (crc_next)
    );

    // framing and crc
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            word_index <= 5'd0;
            last_index <= 5'd0;
            crc <= 16'hFFFF;
            header_hop <= 4'd0;
            header_op <= 4'd0;
            header_len <= 4'd0;
            data_count <= 5'd0;
            packet_valid <= 1'b0;
            packet_error <= 1'b0;
        end else begin
            packet_valid <= 1'b0;
            packet_error <= 1'b0;
            if (receiving & ~link_up) begin
                receiving <= 1'b0;
                packet_error <= 1'b1;
            end else if (word_valid) begin
                if (!receiving) begin
                    if (header_seen) begin
                        receiving <= 1'b1;
                        word_index <= 5'd1;
                        last_index <= new_count + 5'd2;
                        crc <= crc_next;
                        header_hop <= word_data[11:8];
                        header_op <= new_op;
                        header_len <= new_len;
                        data_count <= new_count;
                    end
                end else if (last_word) begin
                    receiving <= 1'b0;
                    packet_valid <= packet_good;
                    packet_error <= ~packet_good;
                end else begin
                    word_index <= word_index + 5'd1;
                    crc <= crc_next;
                end
            end
        end
    end

    // word store, one gated register per word
    wire       word1_clk;
    reg [15:0] word1_q;

    // the gate is open in reset, so that the gated registers take their reset
    // values in simulation as well, where a reset held from time zero has no edge
    clock_gate u_word1_gate (
        .clk     (clk),
        .en      ((word_valid & receiving & (word_index == 5'd1)) | ~rst_n),
        .test_en (test_en),
        .gclk    (word1_clk)
    );

    always @(posedge word1_clk or negedge rst_n) begin
        if (!rst_n)
            word1_q <= 16'h0000;
        else
            word1_q <= word_data;
    end

    assign word1 = word1_q;

    genvar slot;
    generate
        for (slot = 0; slot < DATA_WORDS; slot = slot + 1) begin : store
            wire       store_clk;
            reg [15:0] store_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      ((word_valid & receiving & (word_index == slot + 2)) | ~rst_n),
                .test_en (test_en),
                .gclk    (store_clk)
            );

            always @(posedge store_clk or negedge rst_n) begin
                if (!rst_n)
                    store_q <= 16'h0000;
                else
                    store_q <= word_data;
            end

            assign data_words[16*slot +: 16] = store_q;
        end
    endgenerate

endmodule
