module sram_256x16 (
    input  wire        clk,
    input  wire        bist_clk,
    input  wire        rst_n,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [15:0] din,
    output reg  [15:0] dout,
    input  wire        mem_hold,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_din
);

    // BIST inputs registered again beside the macro
    // One controller serves all 14 macros across the die, so its outputs are
    // registered here and only short wires reach the macro pins. The keep
    // stops synthesis from merging the equal registers of the 14 wrappers.
    // They run on bist_clk, a core clock of another scan group than the
    // macro's, to keep the groups balanced.
    reg        bist_en_q;
    reg        bist_men_q;
    reg        bist_wen_q;
    reg        bist_ren_q;
    reg  [7:0] bist_addr_q;
    reg        bist_din_q;

    (* keep *)
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_men_q <= 1'b0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_addr_q <= 8'd0;
            bist_din_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_addr_q <= bist_addr;
            bist_din_q <= bist_din;
        end
    end

    wire        macro_enable = men & ~mem_hold;
    wire [15:0] macro_dout;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({16{bist_din_q}}),
        .A_BIST_BM   ({16{1'b1}})
    );

    // capture straight from the macro pins, no logic in between
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dout <= {16{1'b0}};
        else
            dout <= macro_dout;
    end

endmodule
