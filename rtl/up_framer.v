module up_framer (
    input             clk,
    input             rst_n,
    input             frm_start,
    input      [7:0]  frm_x,
    input      [7:0]  frm_hfn,
    input      [11:0] frm_bfn,
    input      [7:0]  frm_x_next,
    input      [7:0]  frm_hfn_next,
    input             up_sync,
    input             dn_sync,
    input             restart,
    input      [7:0]  ul_offset,
    input      [63:0] ul_copy,
    input      [5:0]  vs_first,
    input      [5:0]  vs_last,
    input             dn_cw_valid,
    input      [7:0]  dn_cw_x,
    input      [15:0] dn_cw_data,
    output            cwd_men,
    output            cwd_wen,
    output            cwd_ren,
    output     [7:0]  cwd_addr,
    output     [31:0] cwd_din,
    input      [31:0] cwd_dout,
    output     [7:0]  utx_x,
    output     [7:0]  utx_hfn,
    output     [11:0] utx_bfn,
    output     [7:0]  utx_next_x,
    output     [7:0]  utx_next_hfn,
    output            vs_req_up,
    input      [15:0] vs_word_up,
    input             ul_slot_valid,
    input      [3:0]  ul_slot_index,
    input      [29:0] ul_slot_data,
    output            wr_en,
    output     [35:0] wr_data
);

    // TX frame numbering, UL_OFFSET basic frames behind RX
    wire [8:0]  x_diff;
    wire        borrow;
    wire [7:0]  hfn_prev;

    assign x_diff = {1'b0, frm_x} - {1'b0, ul_offset};
    assign borrow = x_diff[8];
    assign hfn_prev = (frm_hfn == 8'd0) ? 8'd149 : frm_hfn - 8'd1;
    assign utx_x = x_diff[7:0];
    assign utx_hfn = borrow ? hfn_prev : frm_hfn;
    assign utx_bfn = (borrow && (frm_hfn == 8'd0)) ? frm_bfn - 12'd1 : frm_bfn;

    // number of the next TX frame, as the deframer will give it
    wire [8:0]  next_diff;
    wire [7:0]  next_hfn_prev;

    assign next_diff = {1'b0, frm_x_next} - {1'b0, ul_offset};
    assign next_hfn_prev = (frm_hfn_next == 8'd0) ? 8'd149 : frm_hfn_next - 8'd1;
    assign utx_next_x = next_diff[7:0];
    assign utx_next_hfn = next_diff[8] ? next_hfn_prev : frm_hfn_next;

    // frame start
    reg         run_q;
    wire        frame_on;
    wire [5:0]  vs_low;
    wire        vendor;
    wire        listed;

    assign frame_on = frm_start & up_sync & (run_q | (frm_x == 8'd0));

    // after an underflow of the port half the framer starts again at X = 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run_q <= 1'b0;
        else if (restart)
            run_q <= 1'b0;
        else if (frm_start)
            run_q <= frame_on;
    end

    assign vs_low = (vs_first < 6'd16) ? 6'd16 : vs_first;
    assign vendor = (utx_x[5:0] >= vs_low) & (utx_x[5:0] <= vs_last);
    assign listed = ul_copy[utx_x[5:0]] & (utx_x[5:0] != 6'd0) & (utx_x[5:0] != 6'd2) & ~vendor;

    assign vs_req_up = frame_on & vendor;

    // control-word store, written from the downstream deframer
    reg         wr_wait_q;
    reg  [7:0]  wr_wait_x_q;
    reg  [15:0] wr_wait_data_q;
    reg  [8:0]  store_count_q;
    wire        store_write;

    assign store_write = (dn_cw_valid | wr_wait_q) & ~frame_on;
    assign cwd_men = frame_on | store_write;
    assign cwd_wen = store_write;
    assign cwd_ren = frame_on;
    assign cwd_addr = frame_on ? utx_x : (wr_wait_q ? wr_wait_x_q : dn_cw_x);
    assign cwd_din = {16'h0000, wr_wait_q ? wr_wait_data_q : dn_cw_data};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_wait_q <= 1'b0;
            wr_wait_x_q <= 8'd0;
            wr_wait_data_q <= 16'd0;
        end else if (dn_cw_valid && frame_on) begin
            wr_wait_q <= 1'b1;
            wr_wait_x_q <= dn_cw_x;
            wr_wait_data_q <= dn_cw_data;
        end else begin
            wr_wait_q <= 1'b0;
        end
    end

    // copies start after a whole hyperframe has been stored in sync
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_count_q <= 9'd0;
        else if (!dn_sync)
            store_count_q <= 9'd0;
        else if (store_write && !store_count_q[8])
            store_count_q <= store_count_q + 9'd1;
    end

    // frame state
    reg  [7:0]  tx_x_q;
    reg  [7:0]  tx_hfn_q;
    reg  [11:0] tx_bfn_q;
    reg         vendor_q;
    reg         copy_q;
    reg  [15:0] vs_word_q;
    reg         cw_step1_q;
    reg         cw_step2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_x_q <= 8'd0;
            tx_hfn_q <= 8'd0;
            tx_bfn_q <= 12'd0;
            vendor_q <= 1'b0;
            copy_q <= 1'b0;
        end else if (frame_on) begin
            tx_x_q <= utx_x;
            tx_hfn_q <= utx_hfn;
            tx_bfn_q <= utx_bfn;
            vendor_q <= vendor;
            copy_q <= listed & store_count_q[8] & dn_sync;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_step1_q <= 1'b0;
            cw_step2_q <= 1'b0;
            vs_word_q <= 16'd0;
        end else begin
            cw_step1_q <= frame_on;
            cw_step2_q <= cw_step1_q;
            if (cw_step1_q)
                vs_word_q <= vs_word_up;
        end
    end

    // generated control word
    reg  [31:0] cw_word;
    reg         cw_k;
    wire [5:0]  tx_ns;
    wire [1:0]  tx_xs;
    wire [7:0]  pointer;

    assign tx_ns = tx_x_q[5:0];
    assign tx_xs = tx_x_q[7:6];
    assign pointer = {2'b00, vs_last} + 8'd1;

    always @(*) begin
        cw_word = 32'h00000000;
        cw_k = 1'b0;
        if (tx_ns == 6'd0) begin
            case (tx_xs)
                2'd0: begin
                    cw_word = 32'hBC505050;
                    cw_k = 1'b1;
                end
                2'd1: cw_word = {tx_hfn_q, 24'h000000};
                2'd2: cw_word = {tx_bfn_q[7:0], 24'h000000};
                default: cw_word = {4'h0, tx_bfn_q[11:8], 24'h000000};
            endcase
        end else if (tx_ns == 6'd2) begin
            if (tx_xs == 2'd0)
                cw_word = 32'h01000000;
            else if (tx_xs == 2'd3)
                cw_word = {pointer, 24'h000000};
        end else if (vendor_q) begin
            cw_word = {16'h0000, vs_word_q};
        end else if (copy_q) begin
            cw_word = {16'h0000, cwd_dout[15:0]};
        end
    end

    reg  [31:0] cw_q;
    reg         cw_k_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_q <= 32'd0;
            cw_k_q <= 1'b0;
        end else if (cw_step2_q) begin
            cw_q <= cw_word;
            cw_k_q <= cw_k;
        end
    end

    // slots captured at cu = s + 3, word j written at cu = j + 4
    reg         take_q;
    reg  [3:0]  take_pos_q;
    reg         write_q;
    reg  [3:0]  write_pos_q;
    reg  [29:0] slot_q;
    reg  [29:0] prev_q;
    wire        slot_ok;
    wire [59:0] pack_pair;
    wire [61:0] pack_shifted;

    assign slot_ok = ul_slot_valid & (ul_slot_index == take_pos_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            take_pos_q <= 4'd0;
        end else if (cw_step2_q) begin
            take_q <= 1'b1;
            take_pos_q <= 4'd0;
        end else if (take_q) begin
            take_pos_q <= take_pos_q + 4'd1;
            if (take_pos_q == 4'd15)
                take_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            write_pos_q <= 4'd0;
            slot_q <= 30'd0;
            prev_q <= 30'd0;
        end else begin
            write_q <= take_q;
            write_pos_q <= take_pos_q;
            if (take_q) begin
                slot_q <= slot_ok ? ul_slot_data : 30'd0;
                prev_q <= slot_q;
            end
        end
    end

    // word j is bits 61-2j to 30-2j of {slot j-1, slot j}
    assign pack_pair = {prev_q, slot_q};
    assign pack_shifted = {2'b00, pack_pair} << {write_pos_q, 1'b0};

    assign wr_en = write_q;
    assign wr_data = (write_pos_q == 4'd0) ? {cw_k_q, 3'b000, cw_q} : {4'h0, pack_shifted[61:30]};

endmodule
