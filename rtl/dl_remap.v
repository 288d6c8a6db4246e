module dl_remap #(
    parameter NUM_CARRIERS = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        up_sync,
    input  wire        frm_start,
    input  wire [7:0]  frm_x,
    input  wire [7:0]  frm_hfn,

    input  wire        up_slot_valid,
    input  wire [3:0]  up_slot_index,
    input  wire [7:0]  up_slot_x,
    input  wire [29:0] up_slot_data,

    input  wire        tbl_wr_en,
    input  wire        tbl_wr_sel,
    input  wire [7:0]  tbl_wr_addr,
    input  wire [15:0] tbl_wr_data,
    input  wire        commit_req,
    input  wire [7:0]  commit_hfn,
    input  wire        tbl_clear,
    output wire        dl_busy,
    output wire        dl_bank,

    input  wire        dlr_req,
    input  wire [3:0]  dlr_req_frame,
    input  wire [2:0]  dlr_req_slot,
    input  wire [1:0]  dlr_req_period,
    output wire [29:0] dlr_slot,

    input  wire        drop_rd_en,
    input  wire        drop_rd_bank,
    input  wire [8:0]  drop_rd_addr,
    output wire [29:0] drop_rd_data,
    output reg         dl_period_start,
    output reg         dl_axi_bank,

    input  wire [NUM_CARRIERS-1:0]    car_drop_enable,
    input  wire [9*NUM_CARRIERS-1:0]  car_drop_base,
    input  wire [10*NUM_CARRIERS-1:0] car_drop_size,
    input  wire [10*NUM_CARRIERS-1:0] car_drop_count,
    output wire        drop_inc,
    output wire        drop_overflow,
    output wire [4:0]  drop_carrier,

    output wire        tdl0_men,
    output wire        tdl0_wen,
    output wire        tdl0_ren,
    output wire [7:0]  tdl0_addr,
    output wire [15:0] tdl0_din,
    input  wire [15:0] tdl0_dout,
    output wire        tdl1_men,
    output wire        tdl1_wen,
    output wire        tdl1_ren,
    output wire [7:0]  tdl1_addr,
    output wire [15:0] tdl1_din,
    input  wire [15:0] tdl1_dout,

    output wire        dlr0_men,
    output wire        dlr0_wen,
    output wire        dlr0_ren,
    output wire [8:0]  dlr0_addr,
    output wire [31:0] dlr0_din,
    input  wire [31:0] dlr0_dout,
    output wire        dlr1_men,
    output wire        dlr1_wen,
    output wire        dlr1_ren,
    output wire [8:0]  dlr1_addr,
    output wire [31:0] dlr1_din,
    input  wire [31:0] dlr1_dout,

    output wire        drop0_men,
    output wire        drop0_wen,
    output wire        drop0_ren,
    output wire [8:0]  drop0_addr,
    output wire [31:0] drop0_din,
    input  wire [31:0] drop0_dout,
    output wire        drop1_men,
    output wire        drop1_wen,
    output wire        drop1_ren,
    output wire [8:0]  drop1_addr,
    output wire [31:0] drop1_din,
    input  wire [31:0] drop1_dout
);

    integer k;

    // table control
    reg        clear_done;
    reg  [7:0] clear_addr;
    reg        active_bank;
    reg        commit_pending;
    reg  [7:0] target_hfn;
    reg        copying;
    reg [15:0] copy_done;
    wire       clearing = ~clear_done;

    // frame start at cf = 1, table reads at cf = 2 to 17
    reg        start_q;
    reg        read_run;
    reg  [3:0] read_slot;
    reg  [7:0] read_x;
    reg        read_bank;
    reg        read_copy;
    reg        read_relock;
    reg        sync_lost;

    wire       frame_go = start_q & up_sync & clear_done;
    wire       swap_now = frame_go & commit_pending & (frm_x == 8'd0) & (frm_hfn == target_hfn);
    wire       frame_bank = active_bank ^ swap_now;
    wire       copy_next = copying | swap_now;

    // stage E registers of the copy write
    reg        copy_valid;
    reg        copy_bank;
    reg        copy_last;
    reg  [7:0] copy_addr;
    reg [15:0] copy_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_done <= 1'b0;
            clear_addr <= 8'd0;
            active_bank <= 1'b0;
            commit_pending <= 1'b0;
            target_hfn <= 8'd0;
            copying <= 1'b0;
            copy_done <= 16'd0;
        end else if (tbl_clear) begin
            clear_done <= 1'b0;
            clear_addr <= 8'd0;
            active_bank <= 1'b0;
            commit_pending <= 1'b0;
            copying <= 1'b0;
        end else if (clearing) begin
            clear_addr <= clear_addr + 8'd1;
            if (clear_addr == 8'hFF)
                clear_done <= 1'b1;
        end else begin
            if (commit_req) begin
                commit_pending <= 1'b1;
                target_hfn <= commit_hfn;
            end
            if (swap_now) begin
                active_bank <= ~active_bank;
                commit_pending <= 1'b0;
                copying <= 1'b1;
                copy_done <= 16'd0;
            end else if (copying & (&copy_done)) begin
                copying <= 1'b0;
            end else if (copy_valid & copy_last) begin
                copy_done[copy_addr[3:0]] <= 1'b1;
            end
        end
    end

    assign dl_busy = clearing | commit_pending | copying;
    assign dl_bank = active_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            read_run <= 1'b0;
            read_slot <= 4'd0;
            read_x <= 8'd0;
            read_bank <= 1'b0;
            read_copy <= 1'b0;
            read_relock <= 1'b0;
            sync_lost <= 1'b0;
        end else begin
            start_q <= frm_start;
            if (~up_sync)
                sync_lost <= 1'b1;
            else if (dl_period_start)
                sync_lost <= 1'b0;
            if (tbl_clear | clearing) begin
                read_run <= 1'b0;
            end else if (frame_go) begin
                read_run <= 1'b1;
                read_slot <= 4'd0;
                read_x <= frm_x;
                read_bank <= frame_bank;
                read_copy <= copy_next;
                read_relock <= sync_lost;
            end else if (read_run) begin
                read_slot <= read_slot + 4'd1;
                if (read_slot == 4'd15)
                    read_run <= 1'b0;
            end
        end
    end

    // entry pipeline, the entry arrives with slot s at cf = s + 4
    reg        p1_valid;
    reg  [3:0] p1_slot;
    reg  [7:0] p1_x;
    reg        p1_bank;
    reg        p1_copy;
    reg        p1_relock;
    reg        p2_valid;
    reg  [3:0] p2_slot;
    reg  [7:0] p2_x;
    reg        p2_bank;
    reg        p2_copy;
    reg        period_known;
    reg  [3:0] drop_period;
    reg        drop_bank;

    // A frame started after a loss of upstream sync begins a new period even when its
    // period number repeats. A frame already under way when sync drops is judged by its
    // period number alone.
    wire period_change = p1_valid & (p1_slot == 4'd0) & (~period_known | p1_relock | (p1_x[7:4] != drop_period));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_slot <= 4'd0;
            p1_x <= 8'd0;
            p1_bank <= 1'b0;
            p1_copy <= 1'b0;
            p1_relock <= 1'b0;
            p2_valid <= 1'b0;
            p2_slot <= 4'd0;
            p2_x <= 8'd0;
            p2_bank <= 1'b0;
            p2_copy <= 1'b0;
            dl_period_start <= 1'b0;
            period_known <= 1'b0;
            drop_period <= 4'd0;
            drop_bank <= 1'b0;
            dl_axi_bank <= 1'b1;
        end else begin
            p1_valid <= read_run & ~clearing;
            p1_slot <= read_slot;
            p1_x <= read_x;
            p1_bank <= read_bank;
            p1_copy <= read_copy;
            p1_relock <= read_relock;
            p2_valid <= p1_valid & ~clearing;
            p2_slot <= p1_slot;
            p2_x <= p1_x;
            p2_bank <= p1_bank;
            p2_copy <= p1_copy;
            dl_period_start <= period_change & ~clearing;
            // hand the drop bank over before slot 0 of a new period reaches the carrier stage
            if (dl_period_start) begin
                period_known <= 1'b1;
                drop_period <= p2_x[7:4];
                drop_bank <= period_known ? ~drop_bank : p2_x[4];
                dl_axi_bank <= period_known ? drop_bank : ~p2_x[4];
            end
        end
    end

    // stage E: entry meets slot
    wire [15:0] entry = p2_bank ? tdl1_dout : tdl0_dout;
    wire        slot_act = p2_valid & up_slot_valid & (up_slot_index == p2_slot) & (up_slot_x == p2_x);
    wire        slot_fwd = slot_act & entry[15];
    wire        slot_drop = slot_act & entry[14];
    wire [3:0]  dst_frame = entry[13:10];
    wire [2:0]  dst_slot = entry[9:7];
    wire [1:0]  fwd_tag = p2_x[5:4] + {1'b0, (dst_frame < p2_x[3:0])};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            copy_bank <= 1'b0;
            copy_last <= 1'b0;
            copy_addr <= 8'd0;
            copy_data <= 16'd0;
        end else begin
            copy_valid <= p2_valid & p2_copy & copying & ~clearing;
            copy_bank <= ~p2_bank;
            copy_last <= (p2_slot == 4'd15);
            copy_addr <= {p2_slot, p2_x[3:0]};
            copy_data <= entry;
        end
    end

    // table banks
    wire read_to0 = read_run & ~read_bank;
    wire read_to1 = read_run & read_bank;
    wire copy_to0 = copy_valid & ~copy_bank;
    wire copy_to1 = copy_valid & copy_bank;
    wire host_write = tbl_wr_en & ~tbl_wr_sel & clear_done;
    wire host_to0 = host_write & active_bank;
    wire host_to1 = host_write & ~active_bank;

    assign tdl0_men = clearing | read_to0 | copy_to0 | host_to0;
    assign tdl0_wen = clearing | (~read_to0 & (copy_to0 | host_to0));
    assign tdl0_ren = ~clearing & read_to0;
    assign tdl0_addr = clearing ? clear_addr : read_to0 ? {read_slot, read_x[3:0]} : copy_to0 ? copy_addr : tbl_wr_addr;
    assign tdl0_din = clearing ? 16'd0 : copy_to0 ? copy_data : tbl_wr_data;

    assign tdl1_men = clearing | read_to1 | copy_to1 | host_to1;
    assign tdl1_wen = clearing | (~read_to1 & (copy_to1 | host_to1));
    assign tdl1_ren = ~clearing & read_to1;
    assign tdl1_addr = clearing ? clear_addr : read_to1 ? {read_slot, read_x[3:0]} : copy_to1 ? copy_addr : tbl_wr_addr;
    assign tdl1_din = clearing ? 16'd0 : copy_to1 ? copy_data : tbl_wr_data;

    // realignment writes, one register per bank that also holds a write behind a read
    // A copy goes to the half of its bank that bit 0 of its period tag selects, because
    // with a move of 15 frames the copy for frame n + 16 arrives before frame n is read.
    reg        hold0_valid;
    reg  [7:0] hold0_addr;
    reg [31:0] hold0_data;
    reg        hold1_valid;
    reg  [7:0] hold1_addr;
    reg [31:0] hold1_data;

    reg        req1_valid;
    reg  [7:0] req1_addr;
    reg  [1:0] req1_period;

    wire [7:0] req_addr = {dlr_req_period[0], dlr_req_frame, dlr_req_slot};
    wire       write0 = hold0_valid & ~dlr_req;
    wire       write1 = hold1_valid & ~req1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold0_valid <= 1'b0;
            hold0_addr <= 8'd0;
            hold0_data <= 32'd0;
            hold1_valid <= 1'b0;
            hold1_addr <= 8'd0;
            hold1_data <= 32'd0;
        end else begin
            if (slot_fwd & ~p2_slot[0]) begin
                hold0_valid <= 1'b1;
                hold0_addr <= {fwd_tag[0], dst_frame, dst_slot};
                hold0_data <= {fwd_tag, up_slot_data};
            end else if (write0) begin
                hold0_valid <= 1'b0;
            end
            if (slot_fwd & p2_slot[0]) begin
                hold1_valid <= 1'b1;
                hold1_addr <= {fwd_tag[0], dst_frame, dst_slot};
                hold1_data <= {fwd_tag, up_slot_data};
            end else if (write1) begin
                hold1_valid <= 1'b0;
            end
        end
    end

    assign dlr0_men = dlr_req | hold0_valid;
    assign dlr0_wen = write0;
    assign dlr0_ren = dlr_req;
    assign dlr0_addr = {1'b0, dlr_req ? req_addr : hold0_addr};
    assign dlr0_din = hold0_data;

    assign dlr1_men = req1_valid | hold1_valid;
    assign dlr1_wen = write1;
    assign dlr1_ren = req1_valid;
    assign dlr1_addr = {1'b0, req1_valid ? req1_addr : hold1_addr};
    assign dlr1_din = hold1_data;

    // framer read service: bank 0 at t, bank 1 at t + 1, slot at t + 3
    reg [255:0] valid0;
    reg [255:0] valid1;
    reg         req1_seen0;
    reg         req2_valid;
    reg  [7:0]  req2_addr;
    reg  [1:0]  req2_period;
    reg         req2_seen0;
    reg         req2_seen1;
    reg         req2_fresh0;
    reg         req3_valid;
    reg  [7:0]  req3_addr;
    reg  [1:0]  req3_period;
    reg         req3_seen1;
    reg         req3_fresh1;
    reg         take0_q;
    reg  [29:0] data0_q;

    wire [1:0] tag0 = dlr0_dout[31:30];
    wire [1:0] tag1 = dlr1_dout[31:30];
    wire       take0 = req2_seen0 & (tag0 == req2_period);
    wire       keep0 = req2_seen0 & (tag0 == req2_period + 2'd1);
    wire       drop0_copy = req2_valid & req2_seen0 & ~keep0 & ~req2_fresh0;
    wire       take1 = req3_seen1 & (tag1 == req3_period);
    wire       keep1 = req3_seen1 & (tag1 == req3_period + 2'd1);
    wire       drop1_copy = req3_valid & req3_seen1 & ~keep1 & ~req3_fresh1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req1_valid <= 1'b0;
            req1_addr <= 8'd0;
            req1_period <= 2'd0;
            req1_seen0 <= 1'b0;
            req2_valid <= 1'b0;
            req2_addr <= 8'd0;
            req2_period <= 2'd0;
            req2_seen0 <= 1'b0;
            req2_seen1 <= 1'b0;
            req2_fresh0 <= 1'b0;
            req3_valid <= 1'b0;
            req3_addr <= 8'd0;
            req3_period <= 2'd0;
            req3_seen1 <= 1'b0;
            req3_fresh1 <= 1'b0;
            take0_q <= 1'b0;
            data0_q <= 30'd0;
        end else begin
            req1_valid <= dlr_req;
            req1_addr <= req_addr;
            req1_period <= dlr_req_period;
            req1_seen0 <= dlr_req & valid0[req_addr];
            req2_valid <= req1_valid;
            req2_addr <= req1_addr;
            req2_period <= req1_period;
            req2_seen0 <= req1_seen0;
            req2_seen1 <= req1_valid & valid1[req1_addr];
            req2_fresh0 <= write0 & (hold0_addr == req1_addr);
            req3_valid <= req2_valid;
            req3_addr <= req2_addr;
            req3_period <= req2_period;
            req3_seen1 <= req2_seen1;
            req3_fresh1 <= write1 & (hold1_addr == req2_addr);
            take0_q <= req2_valid & take0;
            data0_q <= dlr0_dout[29:0];
        end
    end

    assign dlr_slot = take0_q ? data0_q : (take1 ? dlr1_dout[29:0] : 30'd0);

    // a write in the cycle of a clear keeps its entry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 256'd0;
            valid1 <= 256'd0;
        end else if (~up_sync) begin
            valid0 <= 256'd0;
            valid1 <= 256'd0;
        end else begin
            if (drop0_copy)
                valid0[req2_addr] <= 1'b0;
            if (write0)
                valid0[hold0_addr] <= 1'b1;
            if (drop1_copy)
                valid1[req3_addr] <= 1'b0;
            if (write1)
                valid1[hold1_addr] <= 1'b1;
        end
    end

    // drop carrier stage
    reg        carrier_valid;
    reg  [4:0] carrier_id;
    reg [29:0] carrier_data;
    reg        sel_enable;
    reg  [8:0] sel_base;
    reg  [9:0] sel_size;
    reg  [9:0] sel_count;

    always @* begin
        sel_enable = 1'b0;
        sel_base = 9'd0;
        sel_size = 10'd0;
        sel_count = 10'd0;
        for (k = 0; k < NUM_CARRIERS; k = k + 1) begin
            if (carrier_id == k[4:0]) begin
                sel_enable = car_drop_enable[k];
                sel_base = car_drop_base[9*k +: 9];
                sel_size = car_drop_size[10*k +: 10];
                sel_count = car_drop_count[10*k +: 10];
            end
        end
    end

    wire drop_room = (sel_count < sel_size);

    assign drop_inc = carrier_valid & sel_enable & drop_room;
    assign drop_overflow = carrier_valid & sel_enable & ~drop_room;
    assign drop_carrier = carrier_id;

    reg        store_valid;
    reg        store_bank;
    reg  [8:0] store_addr;
    reg [29:0] store_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_valid <= 1'b0;
            carrier_id <= 5'd0;
            carrier_data <= 30'd0;
            store_valid <= 1'b0;
            store_bank <= 1'b0;
            store_addr <= 9'd0;
            store_data <= 30'd0;
        end else begin
            carrier_valid <= slot_drop;
            carrier_id <= entry[6:2];
            carrier_data <= up_slot_data;
            store_valid <= drop_inc;
            store_bank <= drop_bank;
            store_addr <= sel_base + sel_count[8:0];
            store_data <= carrier_data;
        end
    end

    // drop banks, the engine writes one and loc_dl reads the other
    wire store0 = store_valid & ~store_bank;
    wire store1 = store_valid & store_bank;
    wire fetch0 = drop_rd_en & ~drop_rd_bank & ~store0;
    wire fetch1 = drop_rd_en & drop_rd_bank & ~store1;

    assign drop0_men = store0 | fetch0;
    assign drop0_wen = store0;
    assign drop0_ren = fetch0;
    assign drop0_addr = store0 ? store_addr : drop_rd_addr;
    assign drop0_din = {2'b00, store_data};

    assign drop1_men = store1 | fetch1;
    assign drop1_wen = store1;
    assign drop1_ren = fetch1;
    assign drop1_addr = store1 ? store_addr : drop_rd_addr;
    assign drop1_din = {2'b00, store_data};

    reg fetch_bank1;
    reg fetch_bank2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_bank1 <= 1'b0;
            fetch_bank2 <= 1'b0;
        end else begin
            fetch_bank1 <= drop_rd_bank;
            fetch_bank2 <= fetch_bank1;
        end
    end

    assign drop_rd_data = fetch_bank2 ? drop1_dout[29:0] : drop0_dout[29:0];

endmodule
