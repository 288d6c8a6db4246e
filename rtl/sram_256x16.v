module sram_256x16 (
    input  wire        clk,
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
    input  wire [15:0] bist_din
);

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
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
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
