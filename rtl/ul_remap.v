module ul_remap #(
    parameter NUM_CARRIERS = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        up_sync,
    input  wire        frm_start,
    input  wire [7:0]  utx_x,
    input  wire [7:0]  utx_hfn,
    input  wire [7:0]  utx_next_x,
    input  wire [7:0]  utx_next_hfn,

    input  wire        dn_sync,
    input  wire        dn_slot_valid,
    input  wire [2:0]  dn_slot_index,
    input  wire [7:0]  dn_slot_x,
    input  wire [29:0] dn_slot_data,

    input  wire        tbl_wr_en,
    input  wire        tbl_wr_sel,
    input  wire [7:0]  tbl_wr_addr,
    input  wire [15:0] tbl_wr_data,
    input  wire        commit_req,
    input  wire [7:0]  commit_hfn,
    input  wire        tbl_clear,
    output wire        ul_busy,
    output wire        ul_bank,
    output wire        ul_clearing,

    output reg         ul_slot_valid,
    output reg  [3:0]  ul_slot_index,
    output wire [29:0] ul_slot_data,

    input  wire        lul_wr_en,
    input  wire        lul_wr_bank,
    input  wire [8:0]  lul_wr_addr,
    input  wire [29:0] lul_wr_data,
    output reg         ul_period_start,
    output reg         ul_axi_bank,

    input  wire [NUM_CARRIERS-1:0]    car_read_ok,
    input  wire [9*NUM_CARRIERS-1:0]  car_read_addr,
    output wire        read_inc,
    output wire        read_underflow,
    output wire [4:0]  read_carrier,

    output wire        tul0_men,
    output wire        tul0_wen,
    output wire        tul0_ren,
    output wire [7:0]  tul0_addr,
    output wire [15:0] tul0_din,
    input  wire [15:0] tul0_dout,
    output wire        tul1_men,
    output wire        tul1_wen,
    output wire        tul1_ren,
    output wire [7:0]  tul1_addr,
    output wire [15:0] tul1_din,
    input  wire [15:0] tul1_dout,

    output wire        ulr0_men,
    output wire        ulr0_wen,
    output wire        ulr0_ren,
    output wire [8:0]  ulr0_addr,
    output wire [31:0] ulr0_din,
    input  wire [31:0] ulr0_dout,
    output wire        ulr1_men,
    output wire        ulr1_wen,
    output wire        ulr1_ren,
    output wire [8:0]  ulr1_addr,
    output wire [31:0] ulr1_din,
    input  wire [31:0] ulr1_dout,

    output wire        lul0_men,
    output wire        lul0_wen,
    output wire        lul0_ren,
    output wire [8:0]  lul0_addr,
    output wire [31:0] lul0_din,
    input  wire [31:0] lul0_dout,
    output wire        lul1_men,
    output wire        lul1_wen,
    output wire        lul1_ren,
    output wire [8:0]  lul1_addr,
    output wire [31:0] lul1_din,
    input  wire [31:0] lul1_dout
);

    localparam KIND_SLOT = 2'd0;
    localparam KIND_PRE0 = 2'd1;
    localparam KIND_PRE1 = 2'd2;

    integer k;

    reg        clear_done;
    reg  [7:0] clear_addr;
    reg        active_bank;
    reg        commit_pending;
    reg  [7:0] target_hfn;
    reg        copying;
    reg [15:0] copy_done;
    wire       clearing = ~clear_done;

    // slot schedule: step k of a frame reads the entry of slot k + 2, steps 14 and 15
    // read slots 0 and 1 of the next frame, and slot s meets its entry at step s.
    // The next frame's number is taken from the deframer, which has loaded the HFN
    // of Z.64.0 by step 2, so a swap at an HFN step is decided before slot 0 is read.
    reg        step_run;
    reg  [3:0] step;
    reg  [7:0] read_t;
    reg  [7:0] read_hfn;
    reg        mispredict;
    reg        window;
    reg        pre0_req_bank;
    reg        pre1_req_bank;

    reg  [7:0] next_t;
    reg  [7:0] next_hfn;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_t <= 8'd0;
            next_hfn <= 8'd0;
        end else begin
            next_t <= utx_next_x;
            next_hfn <= utx_next_hfn;
        end
    end

    wire       run_now = (frm_start & up_sync & clear_done) | step_run;
    wire [3:0] step_now = frm_start ? 4'd0 : step;
    wire       at_check = run_now & (step_now == 4'd1);
    wire       x_wrong = utx_x != read_t;
    wire       number_wrong = x_wrong | (utx_hfn != read_hfn);

    // table swap, from the commit pulse itself when it comes in the deciding cycle
    wire       pending_now = commit_pending | (commit_req & clear_done);
    wire [7:0] target_now = commit_req ? commit_hfn : target_hfn;
    wire       swap_ahead = run_now & (step_now == 4'd14) & pending_now & (next_t == 8'd0) & (next_hfn == target_now);
    wire       swap_check = at_check & number_wrong & pending_now & (utx_x == 8'd0) & (utx_hfn == target_now);
    wire       swap_late = window & ~frm_start & pending_now & (read_t == 8'd0) & (read_hfn == target_now);
    wire       swap = clear_done & (swap_ahead | swap_check | swap_late);
    wire       bank_now = active_bank ^ swap;

    // table reads
    wire       normal_read = run_now & (step_now <= 4'd13);
    wire       pre0_read = run_now & (step_now == 4'd14);
    wire       pre1_read = run_now & (step_now == 4'd15);
    wire       gap = window & ~run_now & ~frm_start & clear_done;
    wire       reread0 = gap & (pre0_req_bank != bank_now);
    wire       reread1 = gap & ~reread0 & (pre1_req_bank != bank_now);
    wire       table_read = normal_read | pre0_read | pre1_read | reread0 | reread1;
    wire [3:0] read_slot = normal_read ? step_now + 4'd2 : {3'd0, pre1_read | reread1};
    wire [3:0] read_frame = pre0_read ? next_t[3:0] : read_t[3:0];
    wire [1:0] read_kind = normal_read ? KIND_SLOT : (pre0_read | reread0) ? KIND_PRE0 : KIND_PRE1;
    wire [7:0] read_addr = {read_slot, read_frame};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_run <= 1'b0;
            step <= 4'd0;
            read_t <= 8'd0;
            read_hfn <= 8'd0;
            mispredict <= 1'b0;
            window <= 1'b0;
            pre0_req_bank <= 1'b0;
            pre1_req_bank <= 1'b0;
        end else if (tbl_clear | clearing) begin
            step_run <= 1'b0;
            window <= 1'b0;
        end else begin
            step_run <= run_now & (step_now != 4'd15);
            step <= step_now + 4'd1;
            if (frm_start)
                window <= 1'b0;
            // a new hfn alone moves no entry, so only x marks a mispredicted frame
            if (at_check) begin
                mispredict <= x_wrong;
                if (number_wrong) begin
                    read_t <= utx_x;
                    read_hfn <= utx_hfn;
                end
            end
            if (pre0_read) begin
                read_t <= next_t;
                read_hfn <= next_hfn;
                window <= 1'b1;
            end
            if (pre0_read | reread0)
                pre0_req_bank <= bank_now;
            if (pre1_read | reread1)
                pre1_req_bank <= bank_now;
        end
    end

    // table control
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
            if (swap) begin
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

    assign ul_busy = clearing | commit_pending | copying;
    assign ul_bank = active_bank;
    assign ul_clearing = clearing;

    // entries land two cycles after their read
    reg        land1_valid;
    reg  [1:0] land1_kind;
    reg        land1_bank;
    reg  [7:0] land1_addr;
    reg        land2_valid;
    reg  [1:0] land2_kind;
    reg        land2_bank;
    reg  [7:0] land2_addr;
    reg        pre0_valid;
    reg        pre0_bank;
    reg  [7:0] pre0_addr;
    reg [15:0] pre0_entry;
    reg        pre1_valid;
    reg        pre1_bank;
    reg  [7:0] pre1_addr;
    reg [15:0] pre1_entry;

    wire [15:0] land_entry = land2_bank ? tul1_dout : tul0_dout;
    wire        land_slot = land2_valid & (land2_kind == KIND_SLOT);
    wire        land_pre0 = land2_valid & (land2_kind == KIND_PRE0);
    wire        land_pre1 = land2_valid & (land2_kind == KIND_PRE1);
    wire        meet0 = run_now & (step_now == 4'd0);
    wire        meet1 = run_now & (step_now == 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            land1_valid <= 1'b0;
            land1_kind <= 2'd0;
            land1_bank <= 1'b0;
            land1_addr <= 8'd0;
            land2_valid <= 1'b0;
            land2_kind <= 2'd0;
            land2_bank <= 1'b0;
            land2_addr <= 8'd0;
            pre0_valid <= 1'b0;
            pre0_bank <= 1'b0;
            pre0_addr <= 8'd0;
            pre0_entry <= 16'd0;
            pre1_valid <= 1'b0;
            pre1_bank <= 1'b0;
            pre1_addr <= 8'd0;
            pre1_entry <= 16'd0;
        end else begin
            land1_valid <= table_read & ~clearing;
            land1_kind <= read_kind;
            land1_bank <= bank_now;
            land1_addr <= read_addr;
            land2_valid <= land1_valid & ~clearing;
            land2_kind <= land1_kind;
            land2_bank <= land1_bank;
            land2_addr <= land1_addr;
            if (land_pre0) begin
                pre0_valid <= 1'b1;
                pre0_bank <= land2_bank;
                pre0_addr <= land2_addr;
                pre0_entry <= land_entry;
            end else if (meet0 | clearing) begin
                pre0_valid <= 1'b0;
            end
            if (land_pre1) begin
                pre1_valid <= 1'b1;
                pre1_bank <= land2_bank;
                pre1_addr <= land2_addr;
                pre1_entry <= land_entry;
            end else if (meet1 | clearing) begin
                pre1_valid <= 1'b0;
            end
        end
    end

    // entry of the slot at this step
    reg        entry_real;
    reg        entry_bank;
    reg  [7:0] entry_addr;
    reg [15:0] entry_raw;

    always @* begin
        entry_real = land_slot;
        entry_bank = land2_bank;
        entry_addr = land2_addr;
        entry_raw = land_entry;
        if (meet0 & ~land_pre0) begin
            entry_real = pre0_valid;
            entry_bank = pre0_bank;
            entry_addr = pre0_addr;
            entry_raw = pre0_entry;
        end
        if (meet1 & ~land_pre1) begin
            entry_real = pre1_valid;
            entry_bank = pre1_bank;
            entry_addr = pre1_addr;
            entry_raw = pre1_entry;
        end
        if (meet0 & land_pre0)
            entry_real = 1'b1;
        if (meet1 & land_pre1)
            entry_real = 1'b1;
        if (~run_now)
            entry_real = 1'b0;
    end

    // slots 2 and 3 of a frame whose number was mispredicted used the wrong position
    wire        guess_slot = (step_now == 4'd2) | (step_now == 4'd3);
    wire        entry_use = entry_real & ~(mispredict & guess_slot);
    wire [15:0] entry = entry_use ? entry_raw : 16'd0;
    wire        src_dn = entry[15];
    wire        src_loc = entry[14];
    wire [4:0]  carrier = entry[6:2];

    // carrier of a local sample
    reg        sel_ok;
    reg  [8:0] sel_addr;
    reg        sel_known;

    always @* begin
        sel_ok = 1'b0;
        sel_addr = 9'd0;
        sel_known = 1'b0;
        for (k = 0; k < NUM_CARRIERS; k = k + 1) begin
            if (carrier == k[4:0]) begin
                sel_known = 1'b1;
                sel_ok = car_read_ok[k];
                sel_addr = car_read_addr[9*k +: 9];
            end
        end
    end

    wire local_take = run_now & src_loc & sel_known;
    wire local_ok = local_take & sel_ok;

    assign read_inc = local_take;
    assign read_underflow = local_take & ~local_ok;
    assign read_carrier = carrier;

    // catch-up copy, a frame counts once all 16 entries were copied from one position
    reg  frame_copied;
    wire copy_this = run_now & entry_real & copying & (entry_bank == active_bank);
    wire frame_copied_now = copy_this & ((step_now == 4'd0) | frame_copied);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_copied <= 1'b0;
            copy_valid <= 1'b0;
            copy_bank <= 1'b0;
            copy_last <= 1'b0;
            copy_addr <= 8'd0;
            copy_data <= 16'd0;
        end else begin
            if (run_now)
                frame_copied <= frame_copied_now;
            copy_valid <= copy_this & ~clearing;
            copy_bank <= ~entry_bank;
            copy_last <= frame_copied_now & (step_now == 4'd15) & ~mispredict;
            copy_addr <= entry_addr;
            copy_data <= entry_raw;
        end
    end

    // table banks
    wire read_to0 = table_read & ~bank_now;
    wire read_to1 = table_read & bank_now;
    wire copy_to0 = copy_valid & ~copy_bank;
    wire copy_to1 = copy_valid & copy_bank;
    wire host_write = tbl_wr_en & tbl_wr_sel & clear_done;
    wire host_to0 = host_write & active_bank;
    wire host_to1 = host_write & ~active_bank;

    assign tul0_men = clearing | read_to0 | copy_to0 | host_to0;
    assign tul0_wen = clearing | (~read_to0 & (copy_to0 | host_to0));
    assign tul0_ren = ~clearing & read_to0;
    assign tul0_addr = clearing ? clear_addr : read_to0 ? read_addr : copy_to0 ? copy_addr : tbl_wr_addr;
    assign tul0_din = clearing ? 16'd0 : copy_to0 ? copy_data : tbl_wr_data;

    assign tul1_men = clearing | read_to1 | copy_to1 | host_to1;
    assign tul1_wen = clearing | (~read_to1 & (copy_to1 | host_to1));
    assign tul1_ren = ~clearing & read_to1;
    assign tul1_addr = clearing ? clear_addr : read_to1 ? read_addr : copy_to1 ? copy_addr : tbl_wr_addr;
    assign tul1_din = clearing ? 16'd0 : copy_to1 ? copy_data : tbl_wr_data;

    // local bank hand-over after the carrier stage of slot 15 of a period
    reg period_known;
    reg local_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ul_period_start <= 1'b0;
            period_known <= 1'b0;
            local_bank <= 1'b0;
            ul_axi_bank <= 1'b1;
        end else begin
            ul_period_start <= run_now & (step_now == 4'd14) & (read_t[3:0] == 4'hF) & clear_done;
            if (ul_period_start) begin
                period_known <= 1'b1;
                local_bank <= period_known ? ~local_bank : read_t[4];
                ul_axi_bank <= period_known ? local_bank : ~read_t[4];
            end
        end
    end

    // read stage, one cycle after the carrier stage
    reg        parity;
    reg        rd_valid;
    reg  [3:0] rd_slot;
    reg        rd_dn;
    reg  [6:0] rd_dn_addr;
    reg        rd_loc;
    reg  [8:0] rd_loc_addr;
    reg        rd_loc_bank;
    reg [127:0] seen0;
    reg [127:0] seen1;
    reg  [1:0] dn_period;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_slot <= 4'd0;
            rd_dn <= 1'b0;
            rd_dn_addr <= 7'd0;
            rd_loc <= 1'b0;
            rd_loc_addr <= 9'd0;
            rd_loc_bank <= 1'b0;
        end else begin
            rd_valid <= run_now;
            rd_slot <= step_now;
            rd_dn <= run_now & src_dn;
            rd_dn_addr <= entry[13:7];
            rd_loc <= local_ok;
            rd_loc_addr <= sel_addr;
            rd_loc_bank <= local_bank;
        end
    end

    wire rd_seen = parity ? seen1[rd_dn_addr] : seen0[rd_dn_addr];

    reg        q1_valid;
    reg  [3:0] q1_slot;
    reg        q1_dn;
    reg        q1_bank;
    reg        q1_loc;
    reg        q1_loc_bank;
    reg  [1:0] q1_period;
    reg        q2_dn;
    reg        q2_bank;
    reg        q2_loc;
    reg        q2_loc_bank;
    reg  [1:0] q2_period;
    reg  [1:0] q2_period_prev;

    // slots 0 and 1 of a mispredicted frame are sent as 0
    wire q1_guess = mispredict & (q1_slot[3:1] == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q1_valid <= 1'b0;
            q1_slot <= 4'd0;
            q1_dn <= 1'b0;
            q1_bank <= 1'b0;
            q1_loc <= 1'b0;
            q1_loc_bank <= 1'b0;
            q1_period <= 2'd0;
            ul_slot_valid <= 1'b0;
            ul_slot_index <= 4'd0;
            q2_dn <= 1'b0;
            q2_bank <= 1'b0;
            q2_loc <= 1'b0;
            q2_loc_bank <= 1'b0;
            q2_period <= 2'd0;
            q2_period_prev <= 2'd0;
        end else begin
            q1_valid <= rd_valid;
            q1_slot <= rd_slot;
            q1_dn <= rd_valid & rd_dn & rd_seen;
            q1_bank <= parity;
            q1_loc <= rd_valid & rd_loc;
            q1_loc_bank <= rd_loc_bank;
            q1_period <= dn_period;
            ul_slot_valid <= q1_valid;
            ul_slot_index <= q1_slot;
            q2_dn <= q1_dn & ~q1_guess;
            q2_bank <= q1_bank;
            q2_loc <= q1_loc & ~q1_guess;
            q2_loc_bank <= q1_loc_bank;
            q2_period <= q1_period;
            q2_period_prev <= q1_period - 2'd1;
        end
    end

    // sum of the two sources, I and Q saturated separately
    wire [31:0] dn_word = q2_bank ? ulr1_dout : ulr0_dout;
    wire [31:0] local_word = q2_loc_bank ? lul1_dout : lul0_dout;
    wire        dn_hit = q2_dn & ((dn_word[31:30] == q2_period) | (dn_word[31:30] == q2_period_prev));
    wire [29:0] local_slot = q2_loc ? local_word[29:0] : 30'd0;
    wire [15:0] sum_i = {dn_word[29], dn_word[29:15]} + {local_slot[29], local_slot[29:15]};
    wire [15:0] sum_q = {dn_word[14], dn_word[14:0]} + {local_slot[14], local_slot[14:0]};
    wire [14:0] sat_i = (sum_i[15] == sum_i[14]) ? sum_i[14:0] : {sum_i[15], {14{sum_i[14]}}};
    wire [14:0] sat_q = (sum_q[15] == sum_q[14]) ? sum_q[14:0] : {sum_q[15], {14{sum_q[14]}}};

    assign ul_slot_data = dn_hit ? {sat_i, sat_q} : local_slot;

    // realignment writes, bank 0 in odd cycles and bank 1 in even ones, two-slot queue per bank
    wire        in_valid = dn_slot_valid & dn_sync;
    wire  [6:0] in_addr = {dn_slot_x[3:0], dn_slot_index};
    wire [31:0] in_word = {dn_slot_x[5:4], dn_slot_data};

    reg         head0_valid;
    reg   [6:0] head0_addr;
    reg  [31:0] head0_word;
    reg         tail0_valid;
    reg   [6:0] tail0_addr;
    reg  [31:0] tail0_word;
    reg         head1_valid;
    reg   [6:0] head1_addr;
    reg  [31:0] head1_word;
    reg         tail1_valid;
    reg   [6:0] tail1_addr;
    reg  [31:0] tail1_word;

    wire        phase0 = parity;
    wire        phase1 = ~parity;
    wire        put0_queue = phase0 & head0_valid;
    wire        put0_direct = phase0 & ~head0_valid & in_valid;
    wire        put0 = put0_queue | put0_direct;
    wire  [6:0] put0_addr = head0_valid ? head0_addr : in_addr;
    wire [31:0] put0_word = head0_valid ? head0_word : in_word;
    wire        put1_queue = phase1 & head1_valid;
    wire        put1_direct = phase1 & ~head1_valid & in_valid;
    wire        put1 = put1_queue | put1_direct;
    wire  [6:0] put1_addr = head1_valid ? head1_addr : in_addr;
    wire [31:0] put1_word = head1_valid ? head1_word : in_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            dn_period <= 2'd0;
            head0_valid <= 1'b0;
            head0_addr <= 7'd0;
            head0_word <= 32'd0;
            tail0_valid <= 1'b0;
            tail0_addr <= 7'd0;
            tail0_word <= 32'd0;
            head1_valid <= 1'b0;
            head1_addr <= 7'd0;
            head1_word <= 32'd0;
            tail1_valid <= 1'b0;
            tail1_addr <= 7'd0;
            tail1_word <= 32'd0;
        end else begin
            parity <= ~parity;
            if (in_valid)
                dn_period <= dn_slot_x[5:4];
            if (~dn_sync) begin
                head0_valid <= 1'b0;
                tail0_valid <= 1'b0;
                head1_valid <= 1'b0;
                tail1_valid <= 1'b0;
            end else begin
                if (put0_queue) begin
                    head0_valid <= tail0_valid | in_valid;
                    head0_addr <= tail0_valid ? tail0_addr : in_addr;
                    head0_word <= tail0_valid ? tail0_word : in_word;
                    tail0_valid <= tail0_valid & in_valid;
                    tail0_addr <= in_addr;
                    tail0_word <= in_word;
                end else if (in_valid & ~put0_direct) begin
                    if (head0_valid) begin
                        tail0_valid <= 1'b1;
                        tail0_addr <= in_addr;
                        tail0_word <= in_word;
                    end else begin
                        head0_valid <= 1'b1;
                        head0_addr <= in_addr;
                        head0_word <= in_word;
                    end
                end
                if (put1_queue) begin
                    head1_valid <= tail1_valid | in_valid;
                    head1_addr <= tail1_valid ? tail1_addr : in_addr;
                    head1_word <= tail1_valid ? tail1_word : in_word;
                    tail1_valid <= tail1_valid & in_valid;
                    tail1_addr <= in_addr;
                    tail1_word <= in_word;
                end else if (in_valid & ~put1_direct) begin
                    if (head1_valid) begin
                        tail1_valid <= 1'b1;
                        tail1_addr <= in_addr;
                        tail1_word <= in_word;
                    end else begin
                        head1_valid <= 1'b1;
                        head1_addr <= in_addr;
                        head1_word <= in_word;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen0 <= 128'd0;
            seen1 <= 128'd0;
        end else if (~dn_sync) begin
            seen0 <= 128'd0;
            seen1 <= 128'd0;
        end else begin
            if (put0)
                seen0[put0_addr] <= 1'b1;
            if (put1)
                seen1[put1_addr] <= 1'b1;
        end
    end

    wire fetch0 = ~parity & rd_valid & rd_dn;
    wire fetch1 = parity & rd_valid & rd_dn;

    assign ulr0_men = put0 | fetch0;
    assign ulr0_wen = put0;
    assign ulr0_ren = fetch0;
    assign ulr0_addr = {2'b00, phase0 ? put0_addr : rd_dn_addr};
    assign ulr0_din = put0_word;

    assign ulr1_men = put1 | fetch1;
    assign ulr1_wen = put1;
    assign ulr1_ren = fetch1;
    assign ulr1_addr = {2'b00, phase1 ? put1_addr : rd_dn_addr};
    assign ulr1_din = put1_word;

    // local banks, the engine reads one and loc_ul writes the other
    wire take0 = rd_valid & rd_loc & ~rd_loc_bank;
    wire take1 = rd_valid & rd_loc & rd_loc_bank;
    wire fill0 = lul_wr_en & ~lul_wr_bank & ~take0;
    wire fill1 = lul_wr_en & lul_wr_bank & ~take1;

    assign lul0_men = take0 | fill0;
    assign lul0_wen = fill0;
    assign lul0_ren = take0;
    assign lul0_addr = take0 ? rd_loc_addr : lul_wr_addr;
    assign lul0_din = {2'b00, lul_wr_data};

    assign lul1_men = take1 | fill1;
    assign lul1_wen = fill1;
    assign lul1_ren = take1;
    assign lul1_addr = take1 ? rd_loc_addr : lul_wr_addr;
    assign lul1_din = {2'b00, lul_wr_data};

endmodule
