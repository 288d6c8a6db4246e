module dn_framer (
    input             clk,
    input             rst_n,
    input             frm_start,
    input      [7:0]  frm_x,
    input      [7:0]  frm_hfn,
    input      [11:0] frm_bfn,
    input             up_sync,
    input             dn_sync,
    input      [3:0]  dl_delay,
    input      [63:0] dl_copy,
    input      [5:0]  vs_first,
    input      [5:0]  vs_last,
    input             up_cw_valid,
    input      [7:0]  up_cw_x,
    input      [31:0] up_cw_data,
    output            cwu_men,
    output            cwu_wen,
    output            cwu_ren,
    output     [7:0]  cwu_addr,
    output     [31:0] cwu_din,
    input      [31:0] cwu_dout,
    output            vs_req_dn,
    input      [15:0] vs_word_dn,
    output            dlr_req,
    output     [3:0]  dlr_req_frame,
    output     [2:0]  dlr_req_slot,
    output     [1:0]  dlr_req_period,
    input      [29:0] dlr_slot,
    output            wr_en,
    output     [35:0] wr_data
);

    reg  [4:0]  cf_count_q;
    reg  [3:0]  delay_q;
    reg         frame_sync_q;
    reg         run_q;
    reg  [7:0]  tx_x_q;
    reg  [7:0]  tx_hfn_q;
    reg  [11:0] tx_bfn_q;
    reg         frame_q;
    reg  [3:0]  ct_q;
    reg         vendor_q;
    reg         copy_q;
    reg  [15:0] vs_word_q;
    reg         cw_step1_q;
    reg         cw_step2_q;

    wire [4:0]  cf_now;
    wire        delay_take;
    wire [3:0]  delay_now;
    wire        ct0;
    wire        frame_on;
    wire [5:0]  vs_low;
    wire        vendor;
    wire        listed;

    // applied delay
    // DL_DELAY is taken only when the framer starts. A change while it runs
    // would start a frame twice or not at all, or move the bursts against a
    // port half that keeps its own timing until it starts again.
    assign delay_take = frm_start & (frm_x == 8'd0) & ~run_q;
    assign delay_now = delay_take ? dl_delay : delay_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delay_q <= 4'd0;
        else if (delay_take)
            delay_q <= dl_delay;
    end

    // downstream TX timeline
    assign cf_now = frm_start ? 5'd0 : cf_count_q;
    assign ct0 = cf_now == {1'b0, delay_now};
    assign frame_on = ct0 & (frm_start ? up_sync : frame_sync_q) & (run_q | (frm_x == 8'd0));

    // a frame is sent when the upstream port was in sync at its start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cf_count_q <= 5'd31;
            frame_sync_q <= 1'b0;
        end else if (frm_start) begin
            cf_count_q <= 5'd1;
            frame_sync_q <= up_sync;
        end else if (cf_count_q != 5'd31) begin
            cf_count_q <= cf_count_q + 5'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            run_q <= 1'b0;
        else if (ct0)
            run_q <= frame_on;
    end

    // subchannel classes
    assign vs_low = (vs_first < 6'd16) ? 6'd16 : vs_first;
    assign vendor = (frm_x[5:0] >= vs_low) & (frm_x[5:0] <= vs_last);
    assign listed = dl_copy[frm_x[5:0]] & (frm_x[5:0] != 6'd0) & (frm_x[5:0] != 6'd2) & ~vendor;

    // control-word store, written from the upstream deframer
    reg         wr_wait_q;
    reg  [7:0]  wr_wait_x_q;
    reg  [31:0] wr_wait_data_q;
    reg  [8:0]  store_count_q;
    wire        store_write;

    assign store_write = (up_cw_valid | wr_wait_q) & ~frame_on;
    assign cwu_men = frame_on | store_write;
    assign cwu_wen = store_write;
    assign cwu_ren = frame_on;
    assign cwu_addr = frame_on ? frm_x : (wr_wait_q ? wr_wait_x_q : up_cw_x);
    assign cwu_din = wr_wait_q ? wr_wait_data_q : up_cw_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_wait_q <= 1'b0;
            wr_wait_x_q <= 8'd0;
            wr_wait_data_q <= 32'd0;
        end else if (up_cw_valid && frame_on) begin
            wr_wait_q <= 1'b1;
            wr_wait_x_q <= up_cw_x;
            wr_wait_data_q <= up_cw_data;
        end else begin
            wr_wait_q <= 1'b0;
        end
    end

    // copies start after a whole hyperframe has been stored in sync
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_count_q <= 9'd0;
        else if (!up_sync)
            store_count_q <= 9'd0;
        else if (store_write && !store_count_q[8])
            store_count_q <= store_count_q + 9'd1;
    end

    // frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_x_q <= 8'd0;
            tx_hfn_q <= 8'd0;
            tx_bfn_q <= 12'd0;
            vendor_q <= 1'b0;
            copy_q <= 1'b0;
            frame_q <= 1'b0;
            ct_q <= 4'd0;
        end else if (frame_on) begin
            tx_x_q <= frm_x;
            tx_hfn_q <= frm_hfn;
            tx_bfn_q <= frm_bfn;
            vendor_q <= vendor;
            copy_q <= listed & store_count_q[8];
            frame_q <= 1'b1;
            ct_q <= 4'd1;
        end else if (frame_q) begin
            ct_q <= ct_q + 4'd1;
            if (ct_q == 4'd14)
                frame_q <= 1'b0;
        end
    end

    assign vs_req_dn = frame_on & vendor;

    // realignment reads, bank 0 at ct = 2s'
    assign dlr_req = frame_on | (frame_q & ~ct_q[0]);
    assign dlr_req_slot = frame_on ? 3'd0 : ct_q[3:1];
    assign dlr_req_frame = frame_on ? frm_x[3:0] : tx_x_q[3:0];
    assign dlr_req_period = frame_on ? frm_x[5:4] : tx_x_q[5:4];

    // generated control word
    reg  [15:0] cw_word;
    reg         cw_k;
    wire [5:0]  tx_ns;
    wire [1:0]  tx_xs;
    wire [7:0]  pointer;

    assign tx_ns = tx_x_q[5:0];
    assign tx_xs = tx_x_q[7:6];
    assign pointer = {2'b00, vs_last} + 8'd1;

    always @(*) begin
        cw_word = 16'h0000;
        cw_k = 1'b0;
        if (tx_ns == 6'd0) begin
            case (tx_xs)
                2'd0: begin
                    cw_word = 16'hBC50;
                    cw_k = 1'b1;
                end
                2'd1: cw_word = {tx_hfn_q, 8'h00};
                2'd2: cw_word = {tx_bfn_q[7:0], 8'h00};
                default: cw_word = {4'h0, tx_bfn_q[11:8], 8'h00};
            endcase
        end else if (tx_ns == 6'd2) begin
            case (tx_xs)
                2'd0: cw_word = 16'h0100;
                2'd1: cw_word = 16'h0000;
                2'd2: cw_word = {3'b000, ~dn_sync, 4'h0, 8'h00};
                default: cw_word = {pointer, 8'h00};
            endcase
        end else if (vendor_q) begin
            cw_word = vs_word_q;
        end else if (copy_q) begin
            cw_word = cwu_dout[15:0];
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
                vs_word_q <= vs_word_dn;
        end
    end

    // packing, word j written at ct = 2j + 3 as its last slot arrives
    reg  [2:0]  req_valid_q;
    reg  [2:0]  req_slot1_q;
    reg  [2:0]  req_slot2_q;
    reg  [2:0]  req_slot3_q;
    reg  [29:0] prev_q;
    reg         word0_k_q;
    wire [59:0] pack_pair;
    wire [59:0] pack_shifted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid_q <= 3'd0;
            req_slot1_q <= 3'd0;
            req_slot2_q <= 3'd0;
            req_slot3_q <= 3'd0;
        end else begin
            req_valid_q <= {req_valid_q[1:0], dlr_req};
            req_slot1_q <= dlr_req_slot;
            req_slot2_q <= req_slot1_q;
            req_slot3_q <= req_slot2_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_q <= 30'd0;
            word0_k_q <= 1'b0;
        end else if (cw_step2_q) begin
            prev_q <= {14'd0, cw_word};
            word0_k_q <= cw_k;
        end else if (req_valid_q[2]) begin
            prev_q <= dlr_slot;
        end
    end

    // word j is bits 45-2j to 14-2j of {slot j-1, slot j}, the control word standing in for slot -1
    assign pack_pair = {prev_q, dlr_slot};
    assign pack_shifted = pack_pair << {req_slot3_q, 1'b0};

    assign wr_en = req_valid_q[2];
    assign wr_data = {(req_slot3_q == 3'd0) & word0_k_q, 3'b000, pack_shifted[45:14]};

endmodule
