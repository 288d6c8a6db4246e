module dn_deframer (
    input             clk,
    input             rst_n,
    input             frm_start,
    input             frm_active,
    input      [3:0]  dn_rx_offset,
    output            rd_en,
    input      [35:0] rd_data,
    input      [5:0]  rd_count,
    input             port_reset,
    output reg        dn_sync,
    output reg        dn_slot_valid,
    output reg [2:0]  dn_slot_index,
    output reg [7:0]  dn_slot_x,
    output reg [29:0] dn_slot_data,
    output reg        dn_cw_valid,
    output reg [7:0]  dn_cw_x,
    output     [15:0] dn_cw_data,
    output reg        dn_missed,
    output reg [4:0]  dn_rx_arrival
);

    reg         active_q;
    reg         miss_q;
    reg  [2:0]  next_pos_q;
    reg  [7:0]  next_x_q;
    reg         rd_valid_q;
    reg  [2:0]  rdd_pos_q;
    reg  [7:0]  rdd_x_q;
    reg         rdd_frame_q;
    reg         frame_read_q;
    reg  [3:0]  cd_q;
    reg  [4:0]  cf_count_q;
    reg  [2:0]  pending_q;
    reg         arrived_q;
    reg         skip_q;

    wire [4:0]  cf_now;
    wire        cd0;
    wire        fifo_has;
    wire        aligned;
    wire        free_read;
    wire        frame_go;
    wire        skip_go;
    wire        skip_more;
    wire        frame_more;
    wire        frame_rd;
    wire        k28_5;
    wire        hunt_found;
    wire        word0_check;
    wire        lose;
    wire [5:0]  avail_next;
    wire        arrival;

    // core frame cycle and the downstream read timeline
    assign cf_now = frm_start ? 5'd0 : cf_count_q;
    assign cd0 = frm_active & (cf_now == {1'b0, dn_rx_offset});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cf_count_q <= 5'd31;
        else if (frm_start)
            cf_count_q <= 5'd1;
        else if (cf_count_q != 5'd31)
            cf_count_q <= cf_count_q + 5'd1;
    end

    // reads
    assign fifo_has = rd_count != 6'd0;
    assign aligned = dn_sync & (next_pos_q == 3'd0) & ~frame_read_q;
    assign free_read = fifo_has & ~frame_read_q & (~dn_sync | (next_pos_q != 3'd0)) & ~port_reset;
    assign frame_go = cd0 & aligned & (rd_count >= 6'd8) & (rd_count < 6'd16) & ~port_reset;
    assign frame_more = frame_read_q & ~cd_q[0];
    assign frame_rd = frame_go | frame_more;
    assign rd_en = free_read | frame_rd | skip_go | skip_more;

    // Two whole frames at cd = 0 mean that the reads lag the arrivals by a frame,
    // as a later DN_RX_OFFSET written in sync leaves them. Both frames are read out
    // unused, so that the next core frame reads the frame that arrives in it.
    assign skip_go = cd0 & aligned & (rd_count >= 6'd16) & ~port_reset;
    assign skip_more = skip_q & aligned & fifo_has & ~cd0 & ~port_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            skip_q <= 1'b0;
        else if (port_reset || lose)
            skip_q <= 1'b0;
        else if (skip_go)
            skip_q <= 1'b1;
        else if (skip_more || frame_go)
            skip_q <= 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_read_q <= 1'b0;
            cd_q <= 4'd0;
        end else if (port_reset || lose) begin
            frame_read_q <= 1'b0;
            cd_q <= 4'd0;
        end else if (frame_go) begin
            frame_read_q <= 1'b1;
            cd_q <= 4'd1;
        end else if (frame_read_q) begin
            cd_q <= cd_q + 4'd1;
            if (cd_q == 4'd14)
                frame_read_q <= 1'b0;
        end
    end

    // hyperframe search and checks
    assign k28_5 = rd_data[35] & (rd_data[31:24] == 8'hBC);
    assign hunt_found = ~active_q & rd_valid_q & k28_5;
    assign word0_check = active_q & rd_valid_q & (rdd_pos_q == 3'd0) & (rdd_x_q == 8'd0);
    assign lose = (word0_check & ~k28_5 & (~dn_sync | miss_q)) | (word0_check & ~dn_sync & ~frm_active) | (dn_sync & ~frm_active);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            dn_sync <= 1'b0;
            miss_q <= 1'b0;
        end else if (port_reset || lose) begin
            active_q <= 1'b0;
            dn_sync <= 1'b0;
            miss_q <= 1'b0;
        end else if (hunt_found) begin
            active_q <= 1'b1;
        end else if (word0_check) begin
            dn_sync <= 1'b1;
            miss_q <= ~k28_5;
        end
    end

    // word position of the next read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_pos_q <= 3'd0;
            next_x_q <= 8'd0;
        end else if (hunt_found) begin
            next_pos_q <= rd_en ? 3'd2 : 3'd1;
            next_x_q <= 8'd0;
        end else if (rd_en) begin
            {next_x_q, next_pos_q} <= {next_x_q, next_pos_q} + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid_q <= 1'b0;
            rdd_pos_q <= 3'd0;
            rdd_x_q <= 8'd0;
            rdd_frame_q <= 1'b0;
        end else begin
            rd_valid_q <= rd_en;
            rdd_pos_q <= next_pos_q;
            rdd_x_q <= next_x_q;
            rdd_frame_q <= frame_rd;
        end
    end

    // missed frames and arrival of the eighth word
    assign avail_next = rd_count - {3'd0, pending_q};
    assign arrival = dn_sync & frm_active & ~arrived_q & ~frame_go & ~skip_go & ~skip_q & ((next_pos_q == 3'd0) | frame_read_q) & (avail_next >= 6'd8);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= 3'd0;
            arrived_q <= 1'b0;
            dn_rx_arrival <= 5'd0;
            dn_missed <= 1'b0;
        end else begin
            dn_missed <= cd0 & aligned & ((rd_count < 6'd8) | (rd_count >= 6'd16)) & ~port_reset;
            if (frame_go)
                pending_q <= 3'd7;
            else if (frame_more)
                pending_q <= pending_q - 3'd1;
            if (frame_go)
                arrived_q <= 1'b0;
            else if (arrival)
                arrived_q <= 1'b1;
            if (arrival)
                dn_rx_arrival <= cf_now;
        end
    end

    // control word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dn_cw_valid <= 1'b0;
            dn_cw_x <= 8'd0;
        end else begin
            dn_cw_valid <= frame_go;
            if (frame_go)
                dn_cw_x <= next_x_q;
        end
    end

    assign dn_cw_data = rd_data[31:16];

    // slot shifter
    reg         tag2_valid_q;
    reg  [2:0]  tag2_index_q;
    reg  [7:0]  tag2_x_q;
    reg         tag3_valid_q;
    reg  [7:0]  tag3_x_q;
    reg  [31:0] word_q;
    reg  [31:0] prev_q;

    wire        slot_now;
    wire [2:0]  slot_sel;
    wire [45:0] slot_pair;
    wire [45:0] slot_shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag2_valid_q <= 1'b0;
            tag2_index_q <= 3'd0;
            tag2_x_q <= 8'd0;
            tag3_valid_q <= 1'b0;
            tag3_x_q <= 8'd0;
            word_q <= 32'd0;
            prev_q <= 32'd0;
        end else begin
            tag2_valid_q <= rd_valid_q & rdd_frame_q & ~port_reset;
            tag2_index_q <= rdd_pos_q;
            tag2_x_q <= rdd_x_q;
            tag3_valid_q <= tag2_valid_q & (tag2_index_q == 3'd7);
            tag3_x_q <= tag2_x_q;
            word_q <= rd_data[31:0];
            prev_q <= word_q;
        end
    end

    // slot s is bits 2s+47 to 2s+18 of {word s, word s+1}
    assign slot_now = (tag2_valid_q & (tag2_index_q != 3'd0)) | tag3_valid_q;
    assign slot_sel = tag3_valid_q ? 3'd7 : tag2_index_q - 3'd1;
    assign slot_pair = {prev_q, word_q[31:18]};
    assign slot_shifted = slot_pair >> {slot_sel, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dn_slot_valid <= 1'b0;
            dn_slot_index <= 3'd0;
            dn_slot_x <= 8'd0;
            dn_slot_data <= 30'd0;
        end else begin
            dn_slot_valid <= slot_now & ~port_reset;
            if (slot_now) begin
                dn_slot_index <= slot_sel;
                dn_slot_x <= tag3_valid_q ? tag3_x_q : tag2_x_q;
                dn_slot_data <= slot_shifted[29:0];
            end
        end
    end

endmodule
