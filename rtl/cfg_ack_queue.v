module cfg_ack_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        link_up,
    input  wire        push,
    input  wire [15:0] push_header,
    input  wire [15:0] push_word1,
    input  wire [15:0] push_data,
    output wire        full,
    input  wire        vs_req,
    output reg  [15:0] vs_word
);

    reg  [1:0]  write_ptr;
    reg  [1:0]  read_ptr;
    reg  [2:0]  fill;
    reg  [1:0]  word_index;
    reg  [15:0] crc;

    wire [191:0] entries;
    wire        accept = push & ~full;

    assign full = fill[2];

    // entries, {header, word1, data}, each behind its own clock gate
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : slot
            wire       entry_clk;
            reg [47:0] entry_q;

            // the gate is open in reset, so that the gated registers take their reset
            // values in simulation as well, where a reset held from time zero has no edge
            clock_gate u_gate (
                .clk     (clk),
                .en      ((accept & (write_ptr == entry_index)) | ~rst_n),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entry_q <= 48'd0;
                else
                    entry_q <= {push_header, push_word1, push_data};
            end

            assign entries[48*entry_index +: 48] = entry_q;
        end
    endgenerate

    // sending, header word1 [data] crc
    wire [47:0] head = entries[48*read_ptr +: 48];
    reg         has_data;
    reg  [15:0] next_word;
    reg         settled;
    wire        sending = (fill != 3'd0) & settled;
    wire        crc_turn = (word_index == 2'd3) | ((word_index == 2'd2) & ~has_data);
    wire        pop = vs_req & sending & crc_turn;
    reg  [15:0] head_word;
    wire [15:0] crc_next;

    always @* begin
        case (word_index)
            2'd0:    head_word = head[47:32];
            2'd1:    head_word = head[31:16];
            default: head_word = head[15:0];
        endcase
    end

    crc16 u_crc (
        .crc_in  ((word_index == 2'd0) ? 16'hFFFF : crc),
        .data    (next_word),
        .crc_out (crc_next)
    );

    // the word is selected a cycle ahead, so a new head waits a cycle before it is sent
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= 16'h0000;
            has_data <= 1'b0;
            settled <= 1'b0;
        end else begin
            next_word <= head_word;
            has_data <= (head[39:36] == 4'd9);
            settled <= (fill != 3'd0);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            fill <= 3'd0;
            word_index <= 2'd0;
            crc <= 16'hFFFF;
            vs_word <= 16'h0000;
        end else begin
            if (accept)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            if (accept & ~pop)
                fill <= fill + 3'd1;
            else if (pop & ~accept)
                fill <= fill - 3'd1;

            // a packet cut by a loss of sync is sent again from its header
            if (!link_up) begin
                word_index <= 2'd0;
            end else if (vs_req) begin
                if (!sending) begin
                    vs_word <= 16'h0000;
                end else if (crc_turn) begin
                    vs_word <= crc;
                    word_index <= 2'd0;
                end else begin
                    vs_word <= next_word;
                    crc <= crc_next;
                    word_index <= word_index + 2'd1;
                end
            end
        end
    end

endmodule
