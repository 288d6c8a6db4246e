module carrier_state #(
    parameter INDEX = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_wr_en,
    input  wire [7:0]  reg_addr,
    input  wire [15:0] reg_wr_data,
    output reg  [15:0] rd_data,

    input  wire        dl_period_start,
    input  wire        drop_inc,
    input  wire        drop_overflow,
    input  wire [4:0]  drop_carrier,
    output reg         drop_enable,
    output reg  [8:0]  drop_base,
    output reg  [9:0]  drop_size,
    output reg  [9:0]  drop_count,
    output reg         drain_enable,
    output reg  [8:0]  drain_base,
    output reg  [9:0]  drain_count,
    output reg         drain_pending,
    input  wire        drain_late,

    input  wire        ul_period_start,
    input  wire        fill_inc,
    input  wire        fill_overflow,
    input  wire [4:0]  fill_carrier,
    output reg         fill_enable,
    output reg  [8:0]  fill_base,
    output reg  [9:0]  fill_size,
    output reg  [9:0]  fill_count,
    input  wire        read_inc,
    input  wire        read_underflow,
    input  wire [4:0]  read_carrier,
    output reg         read_ok,
    output reg  [8:0]  read_addr
);

    localparam [7:0] ADDR_CFG = 8'h20 + INDEX;
    localparam [7:0] ADDR_SIZE = 8'h40 + INDEX;
    localparam [7:0] ADDR_FLAGS = 8'h60 + INDEX;
    localparam [4:0] ME = INDEX;

    reg       cfg_enable;
    reg [8:0] cfg_base;
    reg [9:0] cfg_size;
    reg [3:0] flags;
    reg       read_enable;
    reg [9:0] read_count;
    reg [9:0] read_used;

    // registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_base <= 9'd0;
            cfg_size <= 10'd0;
        end else if (reg_wr_en) begin
            if (reg_addr == ADDR_CFG) begin
                cfg_enable <= reg_wr_data[15];
                cfg_base <= reg_wr_data[8:0];
            end
            if (reg_addr == ADDR_SIZE)
                cfg_size <= reg_wr_data[9:0];
        end
    end

    always @* begin
        rd_data = 16'h0000;
        if (reg_addr == ADDR_CFG)
            rd_data = {cfg_enable, 6'd0, cfg_base};
        if (reg_addr == ADDR_SIZE)
            rd_data = {6'd0, cfg_size};
        if (reg_addr == ADDR_FLAGS)
            rd_data = {12'd0, flags};
    end

    // sticky flags, an event in the cycle of a clear wins
    wire       drop_mine = (drop_carrier == ME);
    wire       fill_mine = (fill_carrier == ME);
    wire       read_mine = (read_carrier == ME);
    wire [3:0] flag_set = {read_underflow & read_mine, fill_overflow & fill_mine, drain_late, drop_overflow & drop_mine};
    wire [3:0] flag_clear = (reg_wr_en & (reg_addr == ADDR_FLAGS)) ? reg_wr_data[3:0] : 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flags <= 4'd0;
        else
            flags <= (flags & ~flag_clear) | flag_set;
    end

    // drop bank of the slot engine and drain bank of loc_dl
    // drain_pending is drain_enable with a nonzero drain_count, kept in a flop
    // because loc_dl picks its first carrier from it in one cycle.
    wire [9:0] drop_next = drop_count + 10'd1;
    wire       drop_step = drop_inc & drop_mine;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_enable <= 1'b0;
            drop_base <= 9'd0;
            drop_size <= 10'd0;
            drop_count <= 10'd0;
            drain_enable <= 1'b0;
            drain_base <= 9'd0;
            drain_count <= 10'd0;
            drain_pending <= 1'b0;
        end else if (dl_period_start) begin
            drain_enable <= drop_enable;
            drain_base <= drop_base;
            drain_count <= drop_step ? drop_next : drop_count;
            drain_pending <= drop_enable & (drop_step | (drop_count != 10'd0));
            drop_enable <= cfg_enable;
            drop_base <= cfg_base;
            drop_size <= cfg_size;
            drop_count <= 10'd0;
        end else if (drop_step) begin
            drop_count <= drop_next;
        end
    end

    // local bank filled by loc_ul and bank read by the slot engine
    // The next read address and whether a sample is left are kept ready in flops,
    // because the slot engine picks the carrier late in its cycle.
    wire [9:0] fill_next = fill_count + 10'd1;
    wire       fill_step = fill_inc & fill_mine;
    wire       read_step = read_inc & read_mine & (read_used != 10'h3FF);
    wire [9:0] read_next = read_used + 10'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_enable <= 1'b0;
            fill_base <= 9'd0;
            fill_size <= 10'd0;
            fill_count <= 10'd0;
            read_enable <= 1'b0;
            read_count <= 10'd0;
            read_used <= 10'd0;
            read_ok <= 1'b0;
            read_addr <= 9'd0;
        end else if (ul_period_start) begin
            read_enable <= fill_enable;
            read_count <= fill_step ? fill_next : fill_count;
            read_used <= 10'd0;
            read_ok <= fill_enable & (fill_step | (fill_count != 10'd0));
            read_addr <= fill_base;
            fill_enable <= cfg_enable;
            fill_base <= cfg_base;
            fill_size <= cfg_size;
            fill_count <= 10'd0;
        end else begin
            if (fill_step)
                fill_count <= fill_next;
            if (read_step) begin
                read_used <= read_next;
                read_ok <= read_enable & (read_next < read_count);
                read_addr <= read_addr + 9'd1;
            end
        end
    end

endmodule
