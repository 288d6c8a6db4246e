module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    input  test_rst_n,
    output rst_n_out
);

    wire rst_n_sel;
    reg  stage1_q;
    reg  stage2_q;

    assign rst_n_sel = test_mode ? test_rst_n : rst_n_in;

    always @(posedge clk or negedge rst_n_sel) begin
        if (!rst_n_sel) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n_out = test_mode ? test_rst_n : stage2_q;

endmodule
