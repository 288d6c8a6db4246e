module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tst_mbist_start,

    input  wire [31:0] dlr0_dout,
    input  wire [31:0] dlr1_dout,
    input  wire [31:0] drop0_dout,
    input  wire [31:0] drop1_dout,
    input  wire [31:0] ulr0_dout,
    input  wire [31:0] ulr1_dout,
    input  wire [31:0] lul0_dout,
    input  wire [31:0] lul1_dout,
    input  wire [31:0] cwu_dout,
    input  wire [31:0] cwd_dout,
    input  wire [15:0] tdl0_dout,
    input  wire [15:0] tdl1_dout,
    input  wire [15:0] tul0_dout,
    input  wire [15:0] tul1_dout,

    output reg         mbist_hold,
    output reg         mem_hold,
    output reg         bist_en,
    output reg         bist_men,
    output reg         bist_men_short,
    output reg         bist_wen,
    output reg         bist_ren,
    output reg  [8:0]  bist_addr,
    output reg         bist_din,
    output reg         tst_mbist_done,
    output reg         tst_mbist_fail,
    output reg         tbl_clear
);

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_ENTER = 3'd1;
    localparam PHASE_SETTLE = 3'd2;
    localparam PHASE_RUN = 3'd3;
    localparam PHASE_DRAIN = 3'd4;
    localparam PHASE_EXIT = 3'd5;
    localparam PHASE_RELEASE = 3'd6;
    localparam PHASE_DONE = 3'd7;

    // start request
    wire start_level;
    reg  start_last;

    sync_2ff u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tst_mbist_start),
        .q     (start_level)
    );

    wire start_rise = start_level & ~start_last;

    // march c-, elements 0..5:
    // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    reg  [2:0] phase;
    reg  [2:0] wait_count;
    reg  [2:0] element;
    reg  [8:0] sweep;
    reg        second_op;
    reg        bist_expect;

    wire       single_op = (element == 3'd0) | (element == 3'd5);
    wire       op_read = ~(element == 3'd0) & ~second_op;
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       write_value = (element == 3'd1) | (element == 3'd3);
    wire       sweep_down = (element == 3'd3) | (element == 3'd4);
    wire       address_done = single_op | second_op;
    wire       sweep_end = (sweep == 9'd511);
    wire       march_end = address_done & sweep_end & (element == 3'd5);
    wire       wait_end = (wait_count == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b0;
            phase <= PHASE_IDLE;
            wait_count <= 3'd0;
            element <= 3'd0;
            sweep <= 9'd0;
            second_op <= 1'b0;
            mbist_hold <= 1'b0;
            mem_hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_men_short <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 9'd0;
            bist_din <= 1'b0;
            bist_expect <= 1'b0;
            tst_mbist_done <= 1'b0;
            tbl_clear <= 1'b0;
        end else begin
            start_last <= start_level;
            tbl_clear <= 1'b0;
            if (!wait_end)
                wait_count <= wait_count - 3'd1;

            case (phase)
                PHASE_IDLE: begin
                    if (start_rise) begin
                        mbist_hold <= 1'b1;
                        mem_hold <= 1'b1;
                        tst_mbist_done <= 1'b0;
                        wait_count <= 3'd4;
                        phase <= PHASE_ENTER;
                    end
                end

                // functional enables low for some cycles before and after every bist_en change
                PHASE_ENTER: begin
                    if (wait_end) begin
                        bist_en <= 1'b1;
                        wait_count <= 3'd2;
                        element <= 3'd0;
                        sweep <= 9'd0;
                        second_op <= 1'b0;
                        phase <= PHASE_SETTLE;
                    end
                end

                PHASE_SETTLE: begin
                    if (wait_end)
                        phase <= PHASE_RUN;
                end

                // 256-deep macros take the first half of every sweep and wait out the second
                PHASE_RUN: begin
                    bist_men <= 1'b1;
                    bist_men_short <= ~sweep[8];
                    bist_wen <= ~op_read;
                    bist_ren <= op_read;
                    bist_addr <= sweep_down ? ~sweep : sweep;
                    bist_din <= write_value;
                    bist_expect <= read_value;
                    second_op <= ~address_done;
                    if (address_done) begin
                        sweep <= sweep + 9'd1;
                        if (sweep_end)
                            element <= element + 3'd1;
                    end
                    if (march_end) begin
                        wait_count <= 3'd5;
                        phase <= PHASE_DRAIN;
                    end
                end

                PHASE_DRAIN: begin
                    bist_men <= 1'b0;
                    bist_men_short <= 1'b0;
                    bist_wen <= 1'b0;
                    bist_ren <= 1'b0;
                    if (wait_end) begin
                        bist_en <= 1'b0;
                        wait_count <= 3'd2;
                        phase <= PHASE_EXIT;
                    end
                end

                PHASE_EXIT: begin
                    if (wait_end) begin
                        mbist_hold <= 1'b0;
                        mem_hold <= 1'b0;
                        wait_count <= 3'd4;
                        phase <= PHASE_RELEASE;
                    end
                end

                // the clear request waits until the functional side is out of reset
                PHASE_RELEASE: begin
                    if (wait_end) begin
                        tbl_clear <= 1'b1;
                        tst_mbist_done <= 1'b1;
                        phase <= PHASE_DONE;
                    end
                end

                default: begin
                    if (!start_level) begin
                        tst_mbist_done <= 1'b0;
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    // compare three cycles after each read, past the registers beside each
    // macro and the captured outputs
    reg [2:0]  check_valid;
    reg [2:0]  check_short;
    reg [2:0]  check_value;
    reg [13:0] mismatch;

    wire        expect_bit = check_value[2];
    wire        long_on = check_valid[2];
    wire        short_on = check_valid[2] & check_short[2];
    wire [31:0] expect_word = {32{expect_bit}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 3'd0;
            check_short <= 3'd0;
            check_value <= 3'd0;
            mismatch <= 14'd0;
            tst_mbist_fail <= 1'b0;
        end else begin
            check_valid <= {check_valid[1:0], bist_men & bist_ren};
            check_short <= {check_short[1:0], bist_men_short};
            check_value <= {check_value[1:0], bist_expect};

            mismatch[0] <= long_on & (dlr0_dout != expect_word);
            mismatch[1] <= long_on & (dlr1_dout != expect_word);
            mismatch[2] <= long_on & (drop0_dout != expect_word);
            mismatch[3] <= long_on & (drop1_dout != expect_word);
            mismatch[4] <= long_on & (ulr0_dout != expect_word);
            mismatch[5] <= long_on & (ulr1_dout != expect_word);
            mismatch[6] <= long_on & (lul0_dout != expect_word);
            mismatch[7] <= long_on & (lul1_dout != expect_word);
            mismatch[8] <= short_on & (cwu_dout != expect_word);
            mismatch[9] <= short_on & (cwd_dout != expect_word);
            mismatch[10] <= short_on & (tdl0_dout != expect_word[15:0]);
            mismatch[11] <= short_on & (tdl1_dout != expect_word[15:0]);
            mismatch[12] <= short_on & (tul0_dout != expect_word[15:0]);
            mismatch[13] <= short_on & (tul1_dout != expect_word[15:0]);

            if ((phase == PHASE_IDLE) & start_rise)
                tst_mbist_fail <= 1'b0;
            else if (mismatch != 14'd0)
                tst_mbist_fail <= 1'b1;
        end
    end

endmodule
