module clock_gate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (en),
        .SCE  (test_en),
        .GCLK (gclk)
    );

endmodule
