module up_deframer (
    input             clk,
    input             rst_n,
    output            rd_en,
    input      [35:0] rd_data,
    input      [5:0]  rd_count,
    input             port_reset,
    output reg        up_sync,
    output reg        frm_active,
    output reg        frm_start,
    output reg [7:0]  frm_x,
    output reg [7:0]  frm_hfn,
    output reg [11:0] frm_bfn,
    output     [7:0]  frm_x_next,
    output     [7:0]  frm_hfn_next,
    output reg        up_slot_valid,
    output reg [3:0]  up_slot_index,
    output reg [7:0]  up_slot_x,
    output reg [29:0] up_slot_data,
    output reg        up_cw_valid,
    output     [7:0]  up_cw_x,
    output     [7:0]  up_cw_hfn,
    output     [31:0] up_cw_data
);

    reg         aligned_q;
    reg  [3:0]  skip_pos_q;
    reg         rd_valid_q;
    reg         frame_read_q;
    reg  [4:0]  cf_q;
    reg         frame_sync_q;
    reg         word0_q;
    reg         miss_q;
    reg  [7:0]  hfn_q;
    reg  [11:0] bfn_q;

    wire        fifo_has;
    wire        hunt_read;
    wire        skip_read;
    wire [5:0]  avail;
    wire        start_next;
    wire        k28_5;
    wire        hunt_found;
    wire        word0_check;
    wire        lose;
    wire [7:0]  x_next;
    wire [7:0]  hfn_next;

    // reads
    assign fifo_has = rd_count != 6'd0;
    assign hunt_read = ~frm_active & ~frame_read_q & fifo_has;
    assign skip_read = frm_active & ~aligned_q & fifo_has;
    assign rd_en = frame_read_q | hunt_read | skip_read;

    // A read of word 15 may still be under way in the deciding cycle.
    assign avail = rd_count - {5'd0, frame_read_q};
    assign start_next = frm_active & aligned_q & (cf_q >= 5'd15) & (avail >= 6'd16) & ~port_reset;

    // hyperframe search and checks
    assign k28_5 = rd_data[35] & (rd_data[31:24] == 8'hBC);
    assign hunt_found = ~frm_active & rd_valid_q & k28_5;
    assign word0_check = word0_q & (frm_x == 8'd0);
    assign lose = word0_check & ~k28_5 & (~up_sync | miss_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frm_active <= 1'b0;
            up_sync <= 1'b0;
            miss_q <= 1'b0;
        end else if (port_reset) begin
            frm_active <= 1'b0;
            up_sync <= 1'b0;
            miss_q <= 1'b0;
        end else if (hunt_found) begin
            frm_active <= 1'b1;
        end else if (lose) begin
            frm_active <= 1'b0;
            up_sync <= 1'b0;
            miss_q <= 1'b0;
        end else if (word0_check) begin
            up_sync <= 1'b1;
            miss_q <= ~k28_5;
        end
    end

    // alignment to the frame after the one found in hunt
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_q <= 1'b0;
            skip_pos_q <= 4'd0;
        end else if (port_reset || !frm_active) begin
            aligned_q <= 1'b0;
            skip_pos_q <= hunt_read ? 4'd2 : 4'd1;
        end else if (skip_read) begin
            skip_pos_q <= skip_pos_q + 4'd1;
            if (skip_pos_q == 4'd15)
                aligned_q <= 1'b1;
        end
    end

    // core frame timing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frm_start <= 1'b0;
            frame_read_q <= 1'b0;
            cf_q <= 5'd31;
            frame_sync_q <= 1'b0;
            word0_q <= 1'b0;
            rd_valid_q <= 1'b0;
        end else begin
            frm_start <= start_next;
            word0_q <= frm_start & frame_read_q;
            rd_valid_q <= rd_en & ~port_reset;
            if (start_next) begin
                cf_q <= 5'd0;
                frame_sync_q <= up_sync;
            end else if (cf_q != 5'd31) begin
                cf_q <= cf_q + 5'd1;
            end
            if (start_next)
                frame_read_q <= 1'b1;
            else if (port_reset || lose || (cf_q == 5'd15))
                frame_read_q <= 1'b0;
        end
    end

    // frame numbering
    assign x_next = frm_x + 8'd1;
    assign hfn_next = (hfn_q == 8'd149) ? 8'd0 : hfn_q + 8'd1;
    assign frm_x_next = x_next;
    assign frm_hfn_next = (x_next == 8'd0) ? hfn_next : hfn_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frm_x <= 8'd0;
            frm_hfn <= 8'd0;
            frm_bfn <= 12'd0;
            hfn_q <= 8'd0;
            bfn_q <= 12'd0;
        end else if (hunt_found) begin
            frm_x <= 8'd0;
        end else if (start_next) begin
            frm_x <= x_next;
            if (x_next == 8'd0) begin
                hfn_q <= hfn_next;
                frm_hfn <= hfn_next;
                if (hfn_q == 8'd149) begin
                    bfn_q <= bfn_q + 12'd1;
                    frm_bfn <= bfn_q + 12'd1;
                end else begin
                    frm_bfn <= bfn_q;
                end
            end else begin
                frm_hfn <= hfn_q;
                frm_bfn <= bfn_q;
            end
        end else if (word0_q) begin
            if (frm_x == 8'd64)
                hfn_q <= rd_data[31:24];
            if (frm_x == 8'd128)
                bfn_q[7:0] <= rd_data[31:24];
            if (frm_x == 8'd192)
                bfn_q[11:8] <= rd_data[27:24];
        end
    end

    // control word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            up_cw_valid <= 1'b0;
        else
            up_cw_valid <= frm_start & frame_sync_q & ~port_reset;
    end

    assign up_cw_x = frm_x;
    assign up_cw_hfn = frm_hfn;
    assign up_cw_data = rd_data[31:0];

    // slot shifter
    reg         tag1_valid_q;
    reg  [3:0]  tag1_index_q;
    reg  [7:0]  tag1_x_q;
    reg         tag2_valid_q;
    reg  [3:0]  tag2_index_q;
    reg  [7:0]  tag2_x_q;
    reg         tag3_valid_q;
    reg  [7:0]  tag3_x_q;
    reg  [31:0] word_q;
    reg  [31:0] prev_q;

    wire        slot_now;
    wire [3:0]  slot_sel;
    wire [61:0] slot_pair;
    wire [61:0] slot_shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid_q <= 1'b0;
            tag1_index_q <= 4'd0;
            tag1_x_q <= 8'd0;
            tag2_valid_q <= 1'b0;
            tag2_index_q <= 4'd0;
            tag2_x_q <= 8'd0;
            tag3_valid_q <= 1'b0;
            tag3_x_q <= 8'd0;
            word_q <= 32'd0;
            prev_q <= 32'd0;
        end else begin
            // word 1 is read before the word-0 check, so a frame that loses sync
            // here must not present slot 0
            tag1_valid_q <= frame_read_q & frame_sync_q & ~port_reset & ~lose;
            tag1_index_q <= cf_q[3:0];
            tag1_x_q <= frm_x;
            tag2_valid_q <= tag1_valid_q;
            tag2_index_q <= tag1_index_q;
            tag2_x_q <= tag1_x_q;
            tag3_valid_q <= tag2_valid_q & (tag2_index_q == 4'd15);
            tag3_x_q <= tag2_x_q;
            word_q <= rd_data[31:0];
            prev_q <= word_q;
        end
    end

    // slot s is bits 2s+31 to 2s+2 of {word s, word s+1}
    assign slot_now = (tag2_valid_q & (tag2_index_q != 4'd0)) | tag3_valid_q;
    assign slot_sel = tag3_valid_q ? 4'd15 : tag2_index_q - 4'd1;
    assign slot_pair = {prev_q, word_q[31:2]};
    assign slot_shifted = slot_pair >> {slot_sel, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_slot_valid <= 1'b0;
            up_slot_index <= 4'd0;
            up_slot_x <= 8'd0;
            up_slot_data <= 30'd0;
        end else begin
            up_slot_valid <= slot_now;
            if (slot_now) begin
                up_slot_index <= slot_sel;
                up_slot_x <= tag3_valid_q ? tag3_x_q : tag2_x_q;
                up_slot_data <= slot_shifted[29:0];
            end
        end
    end

endmodule
