module cfg_forward (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,
    input  wire         link_up,
    input  wire         load,
    input  wire [15:0]  load_header,
    input  wire [15:0]  load_word1,
    input  wire [255:0] load_data,
    input  wire [4:0]   load_count,
    output reg          full,
    input  wire         hyperframe,
    input  wire         vs_req,
    output reg  [15:0]  vs_word
);

    // packet store, loaded whole
    wire        store_clk;
    reg [15:0]  header_q;
    reg [15:0]  word1_q;
    reg [255:0] data_q;
    reg [4:0]   last_index_q;

    // the gate is open in reset, so that the gated registers take their reset
    // values in simulation as well, where a reset held from time zero has no edge
    clock_gate u_store_gate (
        .clk     (clk),
        .en      (load | ~rst_n),
        .test_en (test_en),
        .gclk    (store_clk)
    );

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_q <= 16'h0000;
            word1_q <= 16'h0000;
            data_q <= 256'd0;
            last_index_q <= 5'd0;
        end else begin
            header_q <= load_header;
            word1_q <= load_word1;
            data_q <= load_data;
            last_index_q <= load_count + 5'd2;
        end
    end

    // sending starts at the first vendor word of the hyperframe after the load
    reg        armed;
    reg [4:0]  word_index;
    reg [15:0] crc;
    reg [15:0] send_word;
    reg [15:0] next_word;

    wire        crc_turn = (word_index == last_index_q);
    wire [3:0]  data_index = word_index[3:0] - 4'd2;
    wire [15:0] data_word = data_q[16*data_index +: 16];
    wire [15:0] crc_next;

    always @* begin
        case (word_index)
            5'd0:    send_word = header_q;
            5'd1:    send_word = word1_q;
            default: send_word = data_word;
        endcase
    end

    crc16 u_crc (
        .crc_in  ((word_index == 5'd0) ? 16'hFFFF : crc),
        .data    (next_word),
        .crc_out (crc_next)
    );

    // the word is selected a cycle ahead, vendor requests are at least a frame apart
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            next_word <= 16'h0000;
        else
            next_word <= send_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
            armed <= 1'b0;
            word_index <= 5'd0;
            crc <= 16'hFFFF;
            vs_word <= 16'h0000;
        end else begin
            if (load)
                full <= 1'b1;

            // a packet cut by a loss of sync starts again at a later hyperframe
            if (hyperframe & full)
                armed <= 1'b1;

            if (!link_up) begin
                armed <= 1'b0;
                word_index <= 5'd0;
            end else if (vs_req) begin
                if (!armed) begin
                    vs_word <= 16'h0000;
                end else if (crc_turn) begin
                    vs_word <= crc;
                    word_index <= 5'd0;
                    armed <= 1'b0;
                    full <= 1'b0;
                end else begin
                    vs_word <= next_word;
                    crc <= crc_next;
                    word_index <= word_index + 5'd1;
                end
            end
        end
    end

endmodule
