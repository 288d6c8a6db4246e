`timescale 1ns/1ps
module reset_xcheck_tb;

    reg clk_core = 1'b0;
    reg clk_up = 1'b0;
    reg clk_dn = 1'b0;
    reg clk_tst = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_up_n = 1'b0;
    reg rst_dn_n = 1'b0;
    reg rst_tst_n = 1'b0;
    reg tst_mode = 1'b0;
    reg tst_se = 1'b0;
    reg tst_mbist_start = 1'b0;
    reg [15:0] tst_si = 16'd0;
    reg loc_dl_tready = 1'b1;
    reg [31:0] loc_ul_tdata = 32'd0;
    reg [4:0] loc_ul_tdest = 5'd0;
    reg loc_ul_tlast = 1'b0;
    reg loc_ul_tvalid = 1'b0;

    wire [31:0] up_tx_data;
    wire [3:0] up_tx_k;
    wire [31:0] dn_tx_data;
    wire [3:0] dn_tx_k;
    wire [31:0] loc_dl_tdata;
    wire [4:0] loc_dl_tdest;
    wire loc_dl_tlast;
    wire loc_dl_tvalid;
    wire loc_ul_tready;
    wire [15:0] tst_so;
    wire [1:0] tst_phase;
    wire tst_mbist_done;
    wire tst_mbist_fail;

    // idle links: words with unknown content would hide nothing, so the inputs are held at 0
    adm dut (
        .clk_core        (clk_core),
        .clk_up          (clk_up),
        .clk_dn          (clk_dn),
        .clk_tst         (clk_tst),
        .rst_core_n      (rst_core_n),
        .rst_up_n        (rst_up_n),
        .rst_dn_n        (rst_dn_n),
        .rst_tst_n       (rst_tst_n),
        .up_rx_data      (32'd0),
        .up_rx_k         (4'd0),
        .up_tx_data      (up_tx_data),
        .up_tx_k         (up_tx_k),
        .dn_rx_data      (32'd0),
        .dn_rx_k         (4'd0),
        .dn_tx_data      (dn_tx_data),
        .dn_tx_k         (dn_tx_k),
        .loc_dl_tdata    (loc_dl_tdata),
        .loc_dl_tdest    (loc_dl_tdest),
        .loc_dl_tlast    (loc_dl_tlast),
        .loc_dl_tvalid   (loc_dl_tvalid),
        .loc_dl_tready   (loc_dl_tready),
        .loc_ul_tdata    (loc_ul_tdata),
        .loc_ul_tdest    (loc_ul_tdest),
        .loc_ul_tlast    (loc_ul_tlast),
        .loc_ul_tvalid   (loc_ul_tvalid),
        .loc_ul_tready   (loc_ul_tready),
        .tst_si          (tst_si),
        .tst_so          (tst_so),
        .tst_mode        (tst_mode),
        .tst_se          (tst_se),
        .tst_phase       (tst_phase),
        .tst_mbist_start (tst_mbist_start),
        .tst_mbist_done  (tst_mbist_done),
        .tst_mbist_fail  (tst_mbist_fail)
    );

    always #4.3475 clk_core = ~clk_core;
    always #8.138 clk_up = ~clk_up;
    always #16.276 clk_dn = ~clk_dn;
    always #5.0 clk_tst = ~clk_tst;

    wire [15:0] control = {up_tx_k, dn_tx_k, loc_dl_tvalid, loc_dl_tlast, loc_ul_tready,
                           tst_phase, tst_mbist_done, tst_mbist_fail, tst_so[0]};
    integer errors = 0;
    integer checks = 0;

    // control outputs sampled on every core edge once the resets have acted
    always @(posedge clk_core) begin
        if (rst_core_n && rst_up_n && rst_dn_n && $time > 700) begin
            checks = checks + 1;
            if (^control === 1'bx) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("reset_xcheck: unknown control output %b at %0t ns", control, $time);
            end
        end
    end

    initial begin
        #300;
        rst_tst_n = 1'b1;
        rst_up_n = 1'b1;
        rst_dn_n = 1'b1;
        rst_core_n = 1'b1;
        #20000;
        $display("reset_xcheck: %0d samples, %0d with an unknown control output", checks, errors);
        if (errors == 0 && checks > 0)
            $display("reset_xcheck: 1 passed, 0 failed");
        else
            $display("reset_xcheck: 0 passed, 1 failed");
        $finish;
    end

endmodule
