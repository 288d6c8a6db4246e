module loc_dl #(
    parameter NUM_CARRIERS = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dl_period_start,
    input  wire        dl_axi_bank,
    input  wire [NUM_CARRIERS-1:0]    car_drain_enable,
    input  wire [9*NUM_CARRIERS-1:0]  car_drain_base,
    input  wire [10*NUM_CARRIERS-1:0] car_drain_count,
    input  wire [NUM_CARRIERS-1:0]    car_drain_pending,

    output wire        drop_rd_en,
    output reg         drop_rd_bank,
    output reg  [8:0]  drop_rd_addr,
    input  wire [29:0] drop_rd_data,

    output reg  [31:0] loc_dl_tdata,
    output reg  [4:0]  loc_dl_tdest,
    output reg         loc_dl_tlast,
    output reg         loc_dl_tvalid,
    input  wire        loc_dl_tready,

    output reg  [NUM_CARRIERS-1:0] drain_late
);

    integer k;

    // the drain starts the cycle after the hand-over, once the carrier counts have moved
    reg                    start_q;
    reg [NUM_CARRIERS-1:0] todo;
    reg [NUM_CARRIERS-1:0] enabled;
    reg                    cur_valid;
    reg  [4:0]             cur_id;
    reg  [9:0]             cur_left;

    // lowest carrier of the new drain and of the rest of the running one
    // The carrier is selected one-hot and its count and base are picked by an
    // AND-OR, because the count must reach cur_left in the cycle of the pick.
    wire [NUM_CARRIERS-1:0] new_todo = car_drain_pending;
    wire [NUM_CARRIERS-1:0] new_first = new_todo & (~new_todo + 1'b1);
    wire [NUM_CARRIERS-1:0] next_first = todo & (~todo + 1'b1);
    wire [NUM_CARRIERS-1:0] load_first = start_q ? new_first : next_first;
    wire                    new_any = |new_todo;
    wire                    next_any = |todo;

    reg  [4:0] new_id;
    reg  [4:0] next_id;
    reg  [8:0] load_base;
    reg  [9:0] load_count;

    always @* begin
        new_id = 5'd0;
        next_id = 5'd0;
        load_base = 9'd0;
        load_count = 10'd0;
        for (k = 0; k < NUM_CARRIERS; k = k + 1) begin
            new_id = new_id | (new_first[k] ? k[4:0] : 5'd0);
            next_id = next_id | (next_first[k] ? k[4:0] : 5'd0);
            load_base = load_base | (load_first[k] ? car_drain_base[9*k +: 9] : 9'd0);
            load_count = load_count | (load_first[k] ? car_drain_count[10*k +: 10] : 10'd0);
        end
    end

    // read credit covers the output register, the queue and two reads in flight
    reg        fetch1_valid;
    reg  [4:0] fetch1_id;
    reg        fetch1_last;
    reg        fetch2_valid;
    reg  [4:0] fetch2_id;
    reg        fetch2_last;
    reg  [2:0] queue_count;

    wire [2:0] held = {2'b00, loc_dl_tvalid} + queue_count + {2'b00, fetch1_valid} + {2'b00, fetch2_valid};
    wire       issue = cur_valid & (held <= 3'd4);
    wire       issue_last = issue & (cur_left == 10'd1);
    wire       after_valid = issue_last ? next_any : cur_valid;
    wire [4:0] after_id = issue_last ? next_id : cur_id;

    assign drop_rd_en = issue;

    // carriers left unsent when the next period starts
    reg [NUM_CARRIERS-1:0] late_set;

    always @* begin
        for (k = 0; k < NUM_CARRIERS; k = k + 1)
            late_set[k] = after_valid & ((after_id == k[4:0]) | (enabled[k] & (k[4:0] > after_id)));
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            todo <= {NUM_CARRIERS{1'b0}};
            enabled <= {NUM_CARRIERS{1'b0}};
            cur_valid <= 1'b0;
            cur_id <= 5'd0;
            cur_left <= 10'd0;
            drop_rd_bank <= 1'b0;
            drop_rd_addr <= 9'd0;
            drain_late <= {NUM_CARRIERS{1'b0}};
        end else begin
            start_q <= dl_period_start;
            drain_late <= start_q ? late_set : {NUM_CARRIERS{1'b0}};
            if (start_q) begin
                todo <= new_todo & (new_todo - 1'b1);
                enabled <= car_drain_enable;
                cur_valid <= new_any;
                cur_id <= new_id;
                cur_left <= load_count;
                drop_rd_bank <= dl_axi_bank;
                drop_rd_addr <= load_base;
            end else if (issue_last) begin
                cur_valid <= next_any;
                cur_id <= next_id;
                cur_left <= load_count;
                drop_rd_addr <= load_base;
                todo <= todo & (todo - 1'b1);
            end else if (issue) begin
                cur_left <= cur_left - 10'd1;
                drop_rd_addr <= drop_rd_addr + 9'd1;
            end
        end
    end

    // samples return two cycles after their read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch1_valid <= 1'b0;
            fetch1_id <= 5'd0;
            fetch1_last <= 1'b0;
            fetch2_valid <= 1'b0;
            fetch2_id <= 5'd0;
            fetch2_last <= 1'b0;
        end else begin
            fetch1_valid <= issue;
            fetch1_id <= cur_id;
            fetch1_last <= issue_last;
            fetch2_valid <= fetch1_valid;
            fetch2_id <= fetch1_id;
            fetch2_last <= fetch1_last;
        end
    end

    wire [37:0] arrive = {fetch2_last, fetch2_id, drop_rd_data[29], drop_rd_data[29:15], drop_rd_data[14], drop_rd_data[14:0]};

    // output register with a four-entry queue behind it
    reg  [37:0] queue0;
    reg  [37:0] queue1;
    reg  [37:0] queue2;
    reg  [37:0] queue3;
    reg   [1:0] queue_head;
    reg   [1:0] queue_tail;

    wire        out_free = ~loc_dl_tvalid | loc_dl_tready;
    wire        queue_empty = (queue_count == 3'd0);
    wire        from_queue = out_free & ~queue_empty;
    wire        direct = out_free & queue_empty & fetch2_valid;
    wire        push = fetch2_valid & ~direct;
    reg  [37:0] queue_out;

    always @* begin
        case (queue_head)
            2'd0: queue_out = queue0;
            2'd1: queue_out = queue1;
            2'd2: queue_out = queue2;
            default: queue_out = queue3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= 38'd0;
            queue1 <= 38'd0;
            queue2 <= 38'd0;
            queue3 <= 38'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            loc_dl_tvalid <= 1'b0;
            loc_dl_tlast <= 1'b0;
            loc_dl_tdest <= 5'd0;
            loc_dl_tdata <= 32'd0;
        end else begin
            if (push) begin
                case (queue_tail)
                    2'd0: queue0 <= arrive;
                    2'd1: queue1 <= arrive;
                    2'd2: queue2 <= arrive;
                    default: queue3 <= arrive;
                endcase
                queue_tail <= queue_tail + 2'd1;
            end
            if (from_queue)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'b00, push} - {2'b00, from_queue};
            if (from_queue) begin
                loc_dl_tvalid <= 1'b1;
                {loc_dl_tlast, loc_dl_tdest, loc_dl_tdata} <= queue_out;
            end else if (direct) begin
                loc_dl_tvalid <= 1'b1;
                {loc_dl_tlast, loc_dl_tdest, loc_dl_tdata} <= arrive;
            end else if (out_free) begin
                loc_dl_tvalid <= 1'b0;
            end
        end
    end

endmodule
