module cfg_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,
    input  wire        reg_wr_en,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wr_data,
    input  wire        crc_error_up,
    input  wire        crc_error_dn,
    input  wire        tdest_drop,
    input  wire        fwd_drop,
    input  wire        ack_drop,
    input  wire        dn_missed,
    input  wire        up_sync,
    input  wire        dn_sync,
    input  wire        dl_bank,
    input  wire        ul_bank,
    input  wire        tables_busy,
    input  wire        commit_pending,
    input  wire [5:0]  dn_tx_fill,
    input  wire [4:0]  dn_rx_arrival,
    input  wire [7:0]  swap_hfn,
    input  wire [3:0]  fifo_slip,
    output wire [5:0]  vs_first,
    output wire [5:0]  vs_last,
    output wire [3:0]  dl_delay,
    output wire [3:0]  dn_rx_offset,
    output wire [7:0]  ul_offset,
    output wire [63:0] dl_copy,
    output wire [63:0] ul_copy,
    output reg  [15:0] rd_data
);

    localparam ADDR_ID = 8'h00;
    localparam ADDR_VS_RANGE = 8'h01;
    localparam ADDR_DL_DELAY = 8'h02;
    localparam ADDR_DN_RX_OFFSET = 8'h03;
    localparam ADDR_UL_OFFSET = 8'h04;
    localparam ADDR_COPY = 8'h05;
    localparam ADDR_STATUS = 8'h0D;
    localparam ADDR_COUNTERS = 8'h0E;
    localparam ADDR_DN_TX_FILL = 8'h13;
    localparam ADDR_DN_RX_ARRIVAL = 8'h14;
    localparam ADDR_SWAP_HFN = 8'h15;
    localparam ADDR_FIFO_SLIPS = 8'h16;

    // vendor range
    wire       vs_range_clk;
    reg  [5:0] vs_first_q;
    reg  [5:0] vs_last_q;

    // the gate is open in reset, so that the gated registers take their reset
    // values in simulation as well, where a reset held from time zero has no edge
    clock_gate u_vs_range_gate (
        .clk     (clk),
        .en      ((reg_wr_en & (reg_addr == ADDR_VS_RANGE)) | ~rst_n),
        .test_en (test_en),
        .gclk    (vs_range_clk)
    );

    // a first subchannel below 16 is stored as 16, so it reads back as 16
    always @(posedge vs_range_clk or negedge rst_n) begin
        if (!rst_n) begin
            vs_first_q <= 6'd16;
            vs_last_q <= 6'd63;
        end else begin
            vs_first_q <= (reg_wr_data[5:4] == 2'b00) ? 6'd16 : reg_wr_data[5:0];
            vs_last_q <= reg_wr_data[13:8];
        end
    end

    assign vs_first = vs_first_q;
    assign vs_last = vs_last_q;

    // timing registers
    wire       dl_delay_clk;
    reg  [3:0] dl_delay_q;

    clock_gate u_dl_delay_gate (
        .clk     (clk),
        .en      ((reg_wr_en & (reg_addr == ADDR_DL_DELAY)) | ~rst_n),
        .test_en (test_en),
        .gclk    (dl_delay_clk)
    );

    always @(posedge dl_delay_clk or negedge rst_n) begin
        if (!rst_n)
            dl_delay_q <= 4'd4;
        else
            dl_delay_q <= reg_wr_data[3:0];
    end

    assign dl_delay = dl_delay_q;

    wire       dn_rx_offset_clk;
    reg  [3:0] dn_rx_offset_q;

    clock_gate u_dn_rx_offset_gate (
        .clk     (clk),
        .en      ((reg_wr_en & (reg_addr == ADDR_DN_RX_OFFSET)) | ~rst_n),
        .test_en (test_en),
        .gclk    (dn_rx_offset_clk)
    );

    always @(posedge dn_rx_offset_clk or negedge rst_n) begin
        if (!rst_n)
            dn_rx_offset_q <= 4'd0;
        else
            dn_rx_offset_q <= reg_wr_data[3:0];
    end

    assign dn_rx_offset = dn_rx_offset_q;

    wire       ul_offset_clk;
    reg  [7:0] ul_offset_q;

    clock_gate u_ul_offset_gate (
        .clk     (clk),
        .en      ((reg_wr_en & (reg_addr == ADDR_UL_OFFSET)) | ~rst_n),
        .test_en (test_en),
        .gclk    (ul_offset_clk)
    );

    always @(posedge ul_offset_clk or negedge rst_n) begin
        if (!rst_n)
            ul_offset_q <= 8'd0;
        else
            ul_offset_q <= reg_wr_data[7:0];
    end

    assign ul_offset = ul_offset_q;

    // subchannel copy masks, DL_COPY0..3 then UL_COPY0..3
    wire [127:0] copy_bits;

    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < 8; copy_index = copy_index + 1) begin : copy
            wire       copy_clk;
            reg [15:0] copy_q;

            clock_gate u_gate (
                .clk     (clk),
                .en      ((reg_wr_en & (reg_addr == ADDR_COPY + copy_index)) | ~rst_n),
                .test_en (test_en),
                .gclk    (copy_clk)
            );

            always @(posedge copy_clk or negedge rst_n) begin
                if (!rst_n)
                    copy_q <= 16'h0000;
                else
                    copy_q <= reg_wr_data;
            end

            assign copy_bits[16*copy_index +: 16] = copy_q;
        end
    endgenerate

    assign dl_copy = copy_bits[63:0];
    assign ul_copy = copy_bits[127:64];

    // counters, CRC_ERRORS TDEST_DROPS FWD_DROPS ACK_DROPS DN_MISSED
    wire [9:0]  counter_step;
    wire [79:0] counter_bits;

    assign counter_step[1:0] = {1'b0, crc_error_up} + {1'b0, crc_error_dn};
    assign counter_step[3:2] = {1'b0, tdest_drop};
    assign counter_step[5:4] = {1'b0, fwd_drop};
    assign counter_step[7:6] = {1'b0, ack_drop};
    assign counter_step[9:8] = {1'b0, dn_missed};

    genvar counter_index;
    generate
        for (counter_index = 0; counter_index < 5; counter_index = counter_index + 1) begin : counter
            reg  [15:0] count_q;
            wire [16:0] count_sum = {1'b0, count_q} + {15'd0, counter_step[2*counter_index +: 2]};
            wire        count_clear = reg_wr_en & (reg_addr == ADDR_COUNTERS + counter_index);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count_q <= 16'h0000;
                else if (count_clear)
                    count_q <= 16'h0000;
                else if (count_sum[16])
                    count_q <= 16'hFFFF;
                else
                    count_q <= count_sum[15:0];
            end

            assign counter_bits[16*counter_index +: 16] = count_q;
        end
    endgenerate

    // FIFO slips, upstream RX, downstream RX, upstream TX, downstream TX
    reg  [3:0] slips_q;
    wire [3:0] slips_clear = (reg_wr_en & (reg_addr == ADDR_FIFO_SLIPS)) ? reg_wr_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slips_q <= 4'd0;
        else
            slips_q <= (slips_q & ~slips_clear) | fifo_slip;
    end

    // read mux
    wire [15:0] status = {10'd0, commit_pending, tables_busy, ul_bank, dl_bank, dn_sync, up_sync};

    always @* begin
        case (reg_addr)
            ADDR_ID:            rd_data = 16'hADD0;
            ADDR_VS_RANGE:      rd_data = {2'b00, vs_last_q, 2'b00, vs_first_q};
            ADDR_DL_DELAY:      rd_data = {12'd0, dl_delay_q};
            ADDR_DN_RX_OFFSET:  rd_data = {12'd0, dn_rx_offset_q};
            ADDR_UL_OFFSET:     rd_data = {8'd0, ul_offset_q};
            8'h05:              rd_data = copy_bits[15:0];
            8'h06:              rd_data = copy_bits[31:16];
            8'h07:              rd_data = copy_bits[47:32];
            8'h08:              rd_data = copy_bits[63:48];
            8'h09:              rd_data = copy_bits[79:64];
            8'h0A:              rd_data = copy_bits[95:80];
            8'h0B:              rd_data = copy_bits[111:96];
            8'h0C:              rd_data = copy_bits[127:112];
            ADDR_STATUS:        rd_data = status;
            8'h0E:              rd_data = counter_bits[15:0];
            8'h0F:              rd_data = counter_bits[31:16];
            8'h10:              rd_data = counter_bits[47:32];
            8'h11:              rd_data = counter_bits[63:48];
            8'h12:              rd_data = counter_bits[79:64];
            ADDR_DN_TX_FILL:    rd_data = {10'd0, dn_tx_fill};
            ADDR_DN_RX_ARRIVAL: rd_data = {11'd0, dn_rx_arrival};
            ADDR_SWAP_HFN:      rd_data = {8'd0, swap_hfn};
            ADDR_FIFO_SLIPS:    rd_data = {12'd0, slips_q};
            default:            rd_data = 16'h0000;
        endcase
    end

endmodule
