module clock_mux (
    input  clk0,
    input  clk1,
    input  sel,
    output clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (sel),
        .X  (clk_out)
    );

endmodule
