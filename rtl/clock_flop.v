module clock_flop (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    sg13g2_dfrbp_1 u_cell (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (q),
        .Q_N     ()
    );

endmodule
