module loc_ul #(
    parameter NUM_CARRIERS = 16
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] loc_ul_tdata,
    input  wire [4:0]  loc_ul_tdest,
    input  wire        loc_ul_tlast,
    input  wire        loc_ul_tvalid,
    output reg         loc_ul_tready,

    input  wire        tbl_clearing,
    input  wire        ul_axi_bank,

    input  wire [NUM_CARRIERS-1:0]    car_fill_enable,
    input  wire [9*NUM_CARRIERS-1:0]  car_fill_base,
    input  wire [10*NUM_CARRIERS-1:0] car_fill_size,
    input  wire [10*NUM_CARRIERS-1:0] car_fill_count,
    output wire        fill_inc,
    output wire        fill_overflow,
    output wire [4:0]  fill_carrier,
    output reg         tdest_drop,

    output reg         lul_wr_en,
    output reg         lul_wr_bank,
    output reg  [8:0]  lul_wr_addr,
    output reg  [29:0] lul_wr_data
);

    integer k;

    // ready is low in reset and while the tables are cleared after it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            loc_ul_tready <= 1'b0;
        else
            loc_ul_tready <= ~tbl_clearing;
    end

    // accepted sample, tlast carries no meaning here
    reg        in_valid;
    reg  [4:0] in_dest;
    reg [29:0] in_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_dest <= 5'd0;
            in_sample <= 30'd0;
        end else begin
            in_valid <= loc_ul_tvalid & loc_ul_tready;
            in_dest <= loc_ul_tdest;
            in_sample <= {loc_ul_tdata[30:16], loc_ul_tdata[14:0]};
        end
    end

    reg       sel_known;
    reg       sel_enable;
    reg [8:0] sel_base;
    reg [9:0] sel_size;
    reg [9:0] sel_count;

    always @* begin
        sel_known = 1'b0;
        sel_enable = 1'b0;
        sel_base = 9'd0;
        sel_size = 10'd0;
        sel_count = 10'd0;
        for (k = 0; k < NUM_CARRIERS; k = k + 1) begin
            if (in_dest == k[4:0]) begin
                sel_known = 1'b1;
                sel_enable = car_fill_enable[k];
                sel_base = car_fill_base[9*k +: 9];
                sel_size = car_fill_size[10*k +: 10];
                sel_count = car_fill_count[10*k +: 10];
            end
        end
    end

    wire accept = in_valid & sel_known & sel_enable;
    wire room = (sel_count < sel_size);

    assign fill_inc = accept & room;
    assign fill_overflow = accept & ~room;
    assign fill_carrier = in_dest;

    // the bank is taken with the count, so a hand-over never splits a sample from its count
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdest_drop <= 1'b0;
            lul_wr_en <= 1'b0;
            lul_wr_bank <= 1'b0;
            lul_wr_addr <= 9'd0;
            lul_wr_data <= 30'd0;
        end else begin
            tdest_drop <= in_valid & ~(sel_known & sel_enable);
            lul_wr_en <= fill_inc;
            lul_wr_bank <= ul_axi_bank;
            lul_wr_addr <= sel_base + sel_count[8:0];
            lul_wr_data <= in_sample;
        end
    end

endmodule
