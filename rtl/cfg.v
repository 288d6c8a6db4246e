module cfg #(
    parameter NUM_CARRIERS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    input  wire        up_sync,
    input  wire        frm_start,
    input  wire [7:0]  frm_hfn,
    input  wire        up_cw_valid,
    input  wire [7:0]  up_cw_x,
    input  wire [15:0] up_cw_data,

    input  wire        dn_sync,
    input  wire        dn_cw_valid,
    input  wire [7:0]  dn_cw_x,
    input  wire [15:0] dn_cw_data,

    input  wire        vs_req_up,
    output wire [15:0] vs_word_up,
    input  wire        vs_req_dn,
    output wire [15:0] vs_word_dn,

    input  wire        dl_busy,
    input  wire        ul_busy,
    input  wire        dl_bank,
    input  wire        ul_bank,
    output reg         tbl_wr_en,
    output reg         tbl_wr_sel,
    output reg  [7:0]  tbl_wr_addr,
    output wire [15:0] tbl_wr_data,
    output reg         commit_req,
    output reg  [7:0]  commit_hfn,

    output reg         reg_wr_en,
    output reg         reg_rd_en,
    output reg  [7:0]  reg_addr,
    output wire [15:0] reg_wr_data,
    input  wire [15:0] car_rd_data,

    input  wire        tdest_drop,
    input  wire        dn_missed,
    input  wire [5:0]  dn_tx_fill,
    input  wire [4:0]  dn_rx_arrival,
    input  wire [3:0]  fifo_slip,

    output wire [5:0]  vs_first,
    output wire [5:0]  vs_last,
    output wire [3:0]  dl_delay,
    output wire [3:0]  dn_rx_offset,
    output wire [7:0]  ul_offset,
    output wire [63:0] dl_copy,
    output wire [63:0] ul_copy
);

    localparam OP_WRITE_REG = 4'd1;
    localparam OP_WRITE_TABLE = 4'd2;
    localparam OP_READ_REG = 4'd3;
    localparam OP_NOP = 4'd4;
    localparam OP_ACK = 4'd8;
    localparam OP_ACK_READ = 4'd9;

    localparam STATUS_DONE = 2'd0;
    localparam STATUS_BUSY = 2'd1;
    localparam STATUS_BAD = 2'd2;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_CHECK = 3'd1;
    localparam STATE_WRITE = 3'd2;
    localparam STATE_READ = 3'd3;
    localparam STATE_CAPTURE = 3'd4;
    localparam STATE_COMMIT = 3'd5;
    localparam STATE_ACK = 3'd6;

    localparam integer CARRIER_CFG = 32'h020;
    localparam integer CARRIER_SIZE = 32'h040;
    localparam integer CARRIER_FLAGS = 32'h060;
    localparam integer CARRIER_SPAN = NUM_CARRIERS - 1;

    // vendor words of both receivers
    reg        up_word_valid;
    reg [15:0] up_word_data;
    reg        dn_word_valid;
    reg [15:0] dn_word_data;
    reg        up_hyperframe;

    wire up_in_range = (up_cw_x[5:0] >= vs_first) & (up_cw_x[5:0] <= vs_last);
    wire dn_in_range = (dn_cw_x[5:0] >= vs_first) & (dn_cw_x[5:0] <= vs_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            up_word_valid <= 1'b0;
            up_word_data <= 16'h0000;
            dn_word_valid <= 1'b0;
            dn_word_data <= 16'h0000;
            up_hyperframe <= 1'b0;
        end else begin
            up_word_valid <= up_cw_valid & up_sync & up_in_range;
            up_word_data <= up_cw_data;
            dn_word_valid <= dn_cw_valid & dn_sync & dn_in_range;
            dn_word_data <= dn_cw_data;
            up_hyperframe <= up_cw_valid & up_sync & (up_cw_x == 8'd0);
        end
    end

    wire         up_packet_valid;
    wire         up_packet_error;
    wire [3:0]   up_hop;
    wire [3:0]   up_op;
    wire [3:0]   up_len;
    wire [4:0]   up_count;
    wire [15:0]  up_word1;
    wire [255:0] up_data;

    cfg_rx #(
        .DATA_WORDS (16)
    ) u_rx_up (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .link_up      (up_sync),
        .word_valid   (up_word_valid),
        .word_data    (up_word_data),
        .packet_valid (up_packet_valid),
        .packet_error (up_packet_error),
        .header_hop   (up_hop),
        .header_op    (up_op),
        .header_len   (up_len),
        .data_count   (up_count),
        .word1        (up_word1),
        .data_words   (up_data)
    );

    wire        dn_packet_valid;
    wire        dn_packet_error;
    wire [3:0]  dn_hop;
    wire [3:0]  dn_op;
    wire [3:0]  dn_len;
    wire [15:0] dn_word1;
    wire [15:0] dn_data;

    cfg_rx #(
        .DATA_WORDS (1)
    ) u_rx_dn (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .link_up      (dn_sync),
        .word_valid   (dn_word_valid),
        .word_data    (dn_word_data),
        .packet_valid (dn_packet_valid),
        .packet_error (dn_packet_error),
        .header_hop   (dn_hop),
        .header_op    (dn_op),
        .header_len   (dn_len),
        .data_count   (),
        .word1        (dn_word1),
        .data_words   (dn_data)
    );

    // packets for other hops
    wire forward_full;
    wire forward_load = up_packet_valid & (up_hop != 4'd0) & ~forward_full;
    wire fwd_drop = up_packet_valid & (up_hop != 4'd0) & forward_full;

    cfg_forward u_forward (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (test_en),
        .link_up     (up_sync),
        .load        (forward_load),
        .load_header ({4'hA, up_hop - 4'd1, up_op, up_len}),
        .load_word1  (up_word1),
        .load_data   (up_data),
        .load_count  (up_count),
        .full        (forward_full),
        .hyperframe  (up_hyperframe),
        .vs_req      (vs_req_dn),
        .vs_word     (vs_word_dn)
    );

    // packet execution at hop 0
    reg  [2:0]  state;
    reg  [3:0]  job_op;
    reg         job_commit;
    reg  [4:0]  job_seq;
    reg  [9:0]  job_addr;
    reg  [10:0] job_last;
    reg  [4:0]  job_count;
    reg  [1:0]  job_status;
    reg  [7:0]  job_hfn;
    reg  [3:0]  write_index;
    reg  [9:0]  write_addr;
    reg  [15:0] write_data;
    reg  [15:0] read_data;
    reg         commit_pending;
    reg  [1:0]  commit_age;
    reg  [3:0]  frame_age;
    reg  [7:0]  swap_hfn;

    wire        tables_busy = commit_pending | dl_busy | ul_busy;
    wire [31:0] job_first = {22'd0, job_addr};
    wire [31:0] job_end = {21'd0, job_last};
    wire [15:0] local_rd_data;

    wire write_in_rw = (job_first >= 32'h001) & (job_end <= 32'h00C);
    wire write_in_counters = (job_first >= 32'h00E) & (job_end <= 32'h012);
    wire write_in_slips = (job_first == 32'h016) & (job_end == 32'h016);
    wire write_in_cfg = (job_first >= CARRIER_CFG) & (job_end <= CARRIER_CFG + CARRIER_SPAN);
    wire write_in_size = (job_first >= CARRIER_SIZE) & (job_end <= CARRIER_SIZE + CARRIER_SPAN);
    wire write_in_flags = (job_first >= CARRIER_FLAGS) & (job_end <= CARRIER_FLAGS + CARRIER_SPAN);
    wire write_ok = write_in_rw | write_in_counters | write_in_slips | write_in_cfg | write_in_size | write_in_flags;
    wire table_ok = (job_first >= 32'h100) & (job_end <= 32'h2FF);
    wire read_in_globals = (job_first <= 32'h016);
    wire read_in_cfg = (job_first >= CARRIER_CFG) & (job_first <= CARRIER_CFG + CARRIER_SPAN);
    wire read_in_size = (job_first >= CARRIER_SIZE) & (job_first <= CARRIER_SIZE + CARRIER_SPAN);
    wire read_in_flags = (job_first >= CARRIER_FLAGS) & (job_first <= CARRIER_FLAGS + CARRIER_SPAN);
    wire read_ok = read_in_globals | read_in_cfg | read_in_size | read_in_flags;

    reg job_bad;

    always @* begin
        case (job_op)
            OP_WRITE_REG:   job_bad = ~write_ok;
            OP_WRITE_TABLE: job_bad = ~table_ok;
            OP_READ_REG:    job_bad = ~read_ok;
            OP_NOP:         job_bad = 1'b0;
            default:        job_bad = 1'b1;
        endcase
    end

    wire job_busy = ((job_op == OP_WRITE_TABLE) | job_commit) & tables_busy;
    wire write_last = (write_index == job_count[3:0] - 4'd1);
    // The uplink engine reads the first slots of the next frame from cycle 14 on,
    // so a commit must reach it by cycle 13 of the frame.
    wire commit_window = ~frm_start & (frame_age >= 4'd3) & (frame_age <= 4'd11);
    wire [7:0] next_hfn = (frm_hfn == 8'd149) ? 8'd0 : frm_hfn + 8'd1;
    wire own_push = (state == STATE_ACK);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            job_op <= 4'd0;
            job_commit <= 1'b0;
            job_seq <= 5'd0;
            job_addr <= 10'd0;
            job_last <= 11'd0;
            job_count <= 5'd0;
            job_status <= STATUS_DONE;
            job_hfn <= 8'd0;
            write_index <= 4'd0;
            write_addr <= 10'd0;
            write_data <= 16'h0000;
            read_data <= 16'h0000;
            reg_wr_en <= 1'b0;
            reg_rd_en <= 1'b0;
            reg_addr <= 8'd0;
            tbl_wr_en <= 1'b0;
            tbl_wr_sel <= 1'b0;
            tbl_wr_addr <= 8'd0;
            commit_req <= 1'b0;
            commit_hfn <= 8'd0;
            swap_hfn <= 8'd0;
        end else begin
            reg_wr_en <= 1'b0;
            reg_rd_en <= 1'b0;
            tbl_wr_en <= 1'b0;
            commit_req <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (up_packet_valid & (up_hop == 4'd0)) begin
                        job_op <= up_op;
                        job_commit <= up_word1[15];
                        job_seq <= up_word1[14:10];
                        job_addr <= up_word1[9:0];
                        job_last <= {1'b0, up_word1[9:0]} + {6'd0, up_count} - 11'd1;
                        job_count <= up_count;
                        job_hfn <= 8'd0;
                        read_data <= 16'h0000;
                        state <= STATE_CHECK;
                    end
                end

                STATE_CHECK: begin
                    write_index <= 4'd0;
                    write_addr <= job_addr;
                    if (job_bad) begin
                        job_status <= STATUS_BAD;
                        state <= STATE_ACK;
                    end else if (job_busy) begin
                        job_status <= STATUS_BUSY;
                        state <= STATE_ACK;
                    end else begin
                        job_status <= STATUS_DONE;
                        if ((job_op == OP_WRITE_REG) | (job_op == OP_WRITE_TABLE))
                            state <= STATE_WRITE;
                        else if (job_op == OP_READ_REG)
                            state <= STATE_READ;
                        else if (job_commit)
                            state <= STATE_COMMIT;
                        else
                            state <= STATE_ACK;
                    end
                end

                // registers and table entries, one a cycle
                // the data words stay in the receive buffer, which the next packet overwrites three frames later at the earliest
                STATE_WRITE: begin
                    reg_wr_en <= (job_op == OP_WRITE_REG);
                    reg_addr <= write_addr[7:0];
                    tbl_wr_en <= (job_op == OP_WRITE_TABLE);
                    tbl_wr_sel <= write_addr[9];
                    tbl_wr_addr <= write_addr[7:0];
                    write_data <= up_data[16*write_index +: 16];
                    write_index <= write_index + 4'd1;
                    write_addr <= write_addr + 10'd1;
                    if (write_last)
                        state <= job_commit ? STATE_COMMIT : STATE_ACK;
                end

                STATE_READ: begin
                    reg_rd_en <= 1'b1;
                    reg_addr <= job_addr[7:0];
                    state <= STATE_CAPTURE;
                end

                STATE_CAPTURE: begin
                    read_data <= local_rd_data | car_rd_data;
                    state <= job_commit ? STATE_COMMIT : STATE_ACK;
                end

                // the target is taken clear of a frame start, so the engines see a settled HFN
                STATE_COMMIT: begin
                    if (commit_window) begin
                        commit_req <= 1'b1;
                        commit_hfn <= next_hfn;
                        swap_hfn <= next_hfn;
                        job_hfn <= next_hfn;
                        state <= STATE_ACK;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign reg_wr_data = write_data;
    assign tbl_wr_data = write_data;

    // busy from the commit until both engines have dropped busy after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            commit_age <= 2'd0;
            frame_age <= 4'd0;
        end else begin
            if (commit_req) begin
                commit_pending <= 1'b1;
                commit_age <= 2'd0;
            end else if (commit_age != 2'd3) begin
                commit_age <= commit_age + 2'd1;
            end else if (~dl_busy & ~ul_busy) begin
                commit_pending <= 1'b0;
            end

            if (frm_start)
                frame_age <= 4'd0;
            else if (frame_age != 4'd15)
                frame_age <= frame_age + 4'd1;
        end
    end

    // acknowledgements, own before downstream in one cycle
    reg  dn_ack_pending;
    reg  dn_reject;
    wire dn_push = dn_ack_pending & ~own_push;
    wire ack_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dn_ack_pending <= 1'b0;
            dn_reject <= 1'b0;
        end else begin
            dn_reject <= dn_packet_valid & (dn_op != OP_ACK) & (dn_op != OP_ACK_READ);
            if (dn_packet_valid & ((dn_op == OP_ACK) | (dn_op == OP_ACK_READ)))
                dn_ack_pending <= 1'b1;
            else if (dn_push)
                dn_ack_pending <= 1'b0;
        end
    end

    wire [15:0] own_header = {4'hA, 4'd0, ((job_op == OP_READ_REG) & (job_status == STATUS_DONE)) ? OP_ACK_READ : OP_ACK, 4'd0};
    wire [15:0] own_word1 = {job_commit, job_seq, job_status, job_hfn};
    wire [15:0] dn_header = {4'hA, dn_hop + 4'd1, dn_op, dn_len};
    wire        ack_push = own_push | dn_push;
    wire [15:0] push_header = own_push ? own_header : dn_header;
    wire [15:0] push_word1 = own_push ? own_word1 : dn_word1;
    wire [15:0] push_data = own_push ? read_data : dn_data;
    wire        ack_drop = ack_push & ack_full;

    cfg_ack_queue u_ack_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_en     (test_en),
        .link_up     (up_sync),
        .push        (ack_push),
        .push_header (push_header),
        .push_word1  (push_word1),
        .push_data   (push_data),
        .full        (ack_full),
        .vs_req      (vs_req_up),
        .vs_word     (vs_word_up)
    );

    // register file
    cfg_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (test_en),
        .reg_wr_en      (reg_wr_en),
        .reg_addr       (reg_addr),
        .reg_wr_data    (write_data),
        .crc_error_up   (up_packet_error),
        .crc_error_dn   (dn_packet_error | dn_reject),
        .tdest_drop     (tdest_drop),
        .fwd_drop       (fwd_drop),
        .ack_drop       (ack_drop),
        .dn_missed      (dn_missed),
        .up_sync        (up_sync),
        .dn_sync        (dn_sync),
        .dl_bank        (dl_bank),
        .ul_bank        (ul_bank),
        .tables_busy    (tables_busy),
        .commit_pending (commit_pending),
        .dn_tx_fill     (dn_tx_fill),
        .dn_rx_arrival  (dn_rx_arrival),
        .swap_hfn       (swap_hfn),
        .fifo_slip      (fifo_slip),
        .vs_first       (vs_first),
        .vs_last        (vs_last),
        .dl_delay       (dl_delay),
        .dn_rx_offset   (dn_rx_offset),
        .ul_offset      (ul_offset),
        .dl_copy        (dl_copy),
        .ul_copy        (ul_copy),
        .rd_data        (local_rd_data)
    );

endmodule
