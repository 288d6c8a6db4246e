module adm #(
    parameter NUM_CARRIERS = 12
) (
    input  wire        clk_core,
    input  wire        clk_up,
    input  wire        clk_dn,
    input  wire        clk_tst,
    input  wire        rst_core_n,
    input  wire        rst_up_n,
    input  wire        rst_dn_n,
    input  wire        rst_tst_n,

    input  wire [31:0] up_rx_data,
    input  wire [3:0]  up_rx_k,
    output wire [31:0] up_tx_data,
    output wire [3:0]  up_tx_k,

    input  wire [31:0] dn_rx_data,
    input  wire [3:0]  dn_rx_k,
    output wire [31:0] dn_tx_data,
    output wire [3:0]  dn_tx_k,

    output wire [31:0] loc_dl_tdata,
    output wire [4:0]  loc_dl_tdest,
    output wire        loc_dl_tlast,
    output wire        loc_dl_tvalid,
    input  wire        loc_dl_tready,

    input  wire [31:0] loc_ul_tdata,
    input  wire [4:0]  loc_ul_tdest,
    input  wire        loc_ul_tlast,
    input  wire        loc_ul_tvalid,
    output wire        loc_ul_tready,

    input  wire        tst_mode,
    input  wire        tst_se,
    input  wire [15:0] tst_si,
    output wire [15:0] tst_so,
    output wire [1:0]  tst_phase,
    input  wire        tst_mbist_start,
    output wire        tst_mbist_done,
    output wire        tst_mbist_fail
);

    // scan group of every unit
    // a unit in group g is clocked by clk_*_g[g]; the split follows the
    // synthesized flop counts and is rebalanced here
    localparam GROUP_UP_TX_CORE = 0;
    localparam GROUP_CFG = 0;
    localparam GROUP_MBIST = 0;
    localparam GROUP_LOC_DL = 0;

    localparam GROUP_UP_RX_PORT = 1;
    localparam GROUP_UP_RX_CORE = 1;
    localparam GROUP_DN_TX_PORT = 1;
    localparam GROUP_UP_DEFRAMER = 1;
    localparam GROUP_DL_REMAP = 1;
    localparam GROUP_DN_FRAMER = 1;

    localparam GROUP_DN_RX_PORT = 2;
    localparam GROUP_DN_RX_CORE = 2;
    localparam GROUP_UP_TX_PORT = 2;
    localparam GROUP_DN_DEFRAMER = 2;
    localparam GROUP_UL_REMAP = 2;
    localparam GROUP_UP_FRAMER = 2;
    localparam GROUP_LOC_UL = 2;

    localparam GROUP_DN_TX_CORE = 3;
    localparam GROUP_SRAM = 3;
    localparam GROUP_BIST_LONG = 1;
    localparam GROUP_BIST_SHORT = 2;

    localparam GROUP_UP_RX_STORE = 3;
    localparam GROUP_DN_RX_STORE = 3;
    localparam GROUP_UP_TX_STORE = 2;
    localparam GROUP_DN_TX_STORE = 1;

    // carriers 23 down to 0
    localparam [47:0] CARRIER_GROUP = {
        2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2,
        2'd1, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0,
        2'd0, 2'd3, 2'd2, 2'd2, 2'd0, 2'd1, 2'd0, 2'd2
    };

    wire [3:0] clk_core_g;
    wire [3:0] clk_up_g;
    wire [3:0] clk_dn_g;

    wire clk_up_tx_core = clk_core_g[GROUP_UP_TX_CORE];
    wire clk_cfg = clk_core_g[GROUP_CFG];
    wire clk_mbist = clk_core_g[GROUP_MBIST];
    wire clk_bist_long = clk_core_g[GROUP_BIST_LONG];
    wire clk_bist_short = clk_core_g[GROUP_BIST_SHORT];
    wire clk_up_rx_port = clk_up_g[GROUP_UP_RX_PORT];
    wire clk_up_rx_core = clk_core_g[GROUP_UP_RX_CORE];
    wire clk_dn_tx_port = clk_dn_g[GROUP_DN_TX_PORT];
    wire clk_up_deframer = clk_core_g[GROUP_UP_DEFRAMER];
    wire clk_dl_remap = clk_core_g[GROUP_DL_REMAP];
    wire clk_dn_framer = clk_core_g[GROUP_DN_FRAMER];
    wire clk_loc_dl = clk_core_g[GROUP_LOC_DL];
    wire clk_dn_rx_port = clk_dn_g[GROUP_DN_RX_PORT];
    wire clk_dn_rx_core = clk_core_g[GROUP_DN_RX_CORE];
    wire clk_up_tx_port = clk_up_g[GROUP_UP_TX_PORT];
    wire clk_dn_deframer = clk_core_g[GROUP_DN_DEFRAMER];
    wire clk_ul_remap = clk_core_g[GROUP_UL_REMAP];
    wire clk_up_framer = clk_core_g[GROUP_UP_FRAMER];
    wire clk_loc_ul = clk_core_g[GROUP_LOC_UL];
    wire clk_dn_tx_core = clk_core_g[GROUP_DN_TX_CORE];
    wire clk_sram = clk_core_g[GROUP_SRAM];
    wire clk_up_rx_store = clk_up_g[GROUP_UP_RX_STORE];
    wire clk_dn_rx_store = clk_dn_g[GROUP_DN_RX_STORE];
    wire clk_up_tx_store = clk_core_g[GROUP_UP_TX_STORE];
    wire clk_dn_tx_store = clk_core_g[GROUP_DN_TX_STORE];

    // clocks and resets
    wire rst_core_n_s;
    wire rst_func_n;
    wire rst_up_n_s;
    wire rst_dn_n_s;
    wire mbist_hold;

    clk_rst u_clk_rst (
        .clk_core     (clk_core),
        .clk_up       (clk_up),
        .clk_dn       (clk_dn),
        .clk_tst      (clk_tst),
        .rst_core_n   (rst_core_n),
        .rst_up_n     (rst_up_n),
        .rst_dn_n     (rst_dn_n),
        .rst_tst_n    (rst_tst_n),
        .tst_mode     (tst_mode),
        .mbist_hold   (mbist_hold),
        .clk_core_g   (clk_core_g),
        .clk_up_g     (clk_up_g),
        .clk_dn_g     (clk_dn_g),
        .rst_core_n_s (rst_core_n_s),
        .rst_func_n   (rst_func_n),
        .rst_up_n_s   (rst_up_n_s),
        .rst_dn_n_s   (rst_dn_n_s),
        .tst_phase    (tst_phase)
    );

    // scan chains are stitched by the flow
    assign tst_so = 16'h0000;

    // timeline and register values
    wire        up_sync;
    wire        dn_sync;
    wire        frm_active;
    wire        frm_start;
    wire [7:0]  frm_x;
    wire [7:0]  frm_hfn;
    wire [11:0] frm_bfn;
    wire [7:0]  frm_x_next;
    wire [7:0]  frm_hfn_next;
    wire [7:0]  utx_x;
    wire [7:0]  utx_hfn;
    wire [7:0]  utx_next_x;
    wire [7:0]  utx_next_hfn;
    wire [5:0]  vs_first;
    wire [5:0]  vs_last;
    wire [3:0]  dl_delay;
    wire [3:0]  dn_rx_offset;
    wire [7:0]  ul_offset;
    wire [63:0] dl_copy;
    wire [63:0] ul_copy;

    // port fifos
    wire        up_rx_rd_en;
    wire [35:0] up_rx_rd_data;
    wire [5:0]  up_rx_rd_count;
    wire        up_rx_peer_reset;
    wire        up_rx_hyperframe;
    wire        dn_rx_rd_en;
    wire [35:0] dn_rx_rd_data;
    wire [5:0]  dn_rx_rd_count;
    wire        dn_rx_peer_reset;
    wire        up_tx_wr_en;
    wire [35:0] up_tx_wr_data;
    wire [35:0] up_tx_word;
    wire        dn_tx_wr_en;
    wire [35:0] dn_tx_wr_data;
    wire [35:0] dn_tx_word;
    wire [5:0]  dn_tx_fill;
    wire        up_rx_mark;
    wire [3:0]  fifo_slip;
    wire        up_tx_restart;

    port_fifo #(
        .READ_MODE (0)
    ) u_up_rx_fifo (
        .wr_clk        (clk_up_rx_port),
        .store_clk     (clk_up_rx_store),
        .wr_rst_n      (rst_up_n_s),
        .wr_en         (1'b1),
        .wr_data       ({up_rx_k, up_rx_data}),
        .wr_hyperframe (up_rx_hyperframe),
        .wr_mark       (up_rx_mark),
        .wr_fill       (),
        .rd_clk        (clk_up_rx_core),
        .rd_rst_n      (rst_func_n),
        .rd_en         (up_rx_rd_en),
        .rd_hyperframe (1'b0),
        .rd_mark       (1'b0),
        .rd_data       (up_rx_rd_data),
        .rd_count      (up_rx_rd_count),
        .rd_peer_reset (up_rx_peer_reset),
        .slip          (fifo_slip[0]),
        .wr_restart    ()
    );

    port_fifo #(
        .READ_MODE (1)
    ) u_up_tx_fifo (
        .wr_clk        (clk_up_tx_core),
        .store_clk     (clk_up_tx_store),
        .wr_rst_n      (rst_func_n),
        .wr_en         (up_tx_wr_en),
        .wr_data       (up_tx_wr_data),
        .wr_hyperframe (),
        .wr_mark       (),
        .wr_fill       (),
        .rd_clk        (clk_up_tx_port),
        .rd_rst_n      (rst_up_n_s),
        .rd_en         (1'b1),
        .rd_hyperframe (up_rx_hyperframe),
        .rd_mark       (1'b0),
        .rd_data       (up_tx_word),
        .rd_count      (),
        .rd_peer_reset (),
        .slip          (fifo_slip[2]),
        .wr_restart    (up_tx_restart)
    );

    port_fifo #(
        .READ_MODE (0)
    ) u_dn_rx_fifo (
        .wr_clk        (clk_dn_rx_port),
        .store_clk     (clk_dn_rx_store),
        .wr_rst_n      (rst_dn_n_s),
        .wr_en         (1'b1),
        .wr_data       ({dn_rx_k, dn_rx_data}),
        .wr_hyperframe (),
        .wr_mark       (),
        .wr_fill       (),
        .rd_clk        (clk_dn_rx_core),
        .rd_rst_n      (rst_func_n),
        .rd_en         (dn_rx_rd_en),
        .rd_hyperframe (1'b0),
        .rd_mark       (1'b0),
        .rd_data       (dn_rx_rd_data),
        .rd_count      (dn_rx_rd_count),
        .rd_peer_reset (dn_rx_peer_reset),
        .slip          (fifo_slip[1]),
        .wr_restart    ()
    );

    port_fifo #(
        .READ_MODE (2)
    ) u_dn_tx_fifo (
        .wr_clk        (clk_dn_tx_core),
        .store_clk     (clk_dn_tx_store),
        .wr_rst_n      (rst_func_n),
        .wr_en         (dn_tx_wr_en),
        .wr_data       (dn_tx_wr_data),
        .wr_hyperframe (),
        .wr_mark       (),
        .wr_fill       (dn_tx_fill),
        .rd_clk        (clk_dn_tx_port),
        .rd_rst_n      (rst_dn_n_s),
        .rd_en         (1'b1),
        .rd_hyperframe (1'b0),
        .rd_mark       (up_rx_mark),
        .rd_data       (dn_tx_word),
        .rd_count      (),
        .rd_peer_reset (),
        .slip          (fifo_slip[3]),
        .wr_restart    ()
    );

    assign up_tx_k = up_tx_word[35:32];
    assign up_tx_data = up_tx_word[31:0];
    assign dn_tx_k = dn_tx_word[35:32];
    assign dn_tx_data = dn_tx_word[31:0];

    // deframers
    wire        up_slot_valid;
    wire [3:0]  up_slot_index;
    wire [7:0]  up_slot_x;
    wire [29:0] up_slot_data;
    wire        up_cw_valid;
    wire [7:0]  up_cw_x;
    wire [31:0] up_cw_data;
    wire        dn_slot_valid;
    wire [2:0]  dn_slot_index;
    wire [7:0]  dn_slot_x;
    wire [29:0] dn_slot_data;
    wire        dn_cw_valid;
    wire [7:0]  dn_cw_x;
    wire [15:0] dn_cw_data;
    wire        dn_missed;
    wire [4:0]  dn_rx_arrival;

    up_deframer u_up_deframer (
        .clk           (clk_up_deframer),
        .rst_n         (rst_func_n),
        .rd_en         (up_rx_rd_en),
        .rd_data       (up_rx_rd_data),
        .rd_count      (up_rx_rd_count),
        .port_reset    (up_rx_peer_reset),
        .up_sync       (up_sync),
        .frm_active    (frm_active),
        .frm_start     (frm_start),
        .frm_x         (frm_x),
        .frm_hfn       (frm_hfn),
        .frm_bfn       (frm_bfn),
        .frm_x_next    (frm_x_next),
        .frm_hfn_next  (frm_hfn_next),
        .up_slot_valid (up_slot_valid),
        .up_slot_index (up_slot_index),
        .up_slot_x     (up_slot_x),
        .up_slot_data  (up_slot_data),
        .up_cw_valid   (up_cw_valid),
        .up_cw_x       (up_cw_x),
        .up_cw_hfn     (),
        .up_cw_data    (up_cw_data)
    );

    dn_deframer u_dn_deframer (
        .clk           (clk_dn_deframer),
        .rst_n         (rst_func_n),
        .frm_start     (frm_start),
        .frm_active    (frm_active),
        .dn_rx_offset  (dn_rx_offset),
        .rd_en         (dn_rx_rd_en),
        .rd_data       (dn_rx_rd_data),
        .rd_count      (dn_rx_rd_count),
        .port_reset    (dn_rx_peer_reset),
        .dn_sync       (dn_sync),
        .dn_slot_valid (dn_slot_valid),
        .dn_slot_index (dn_slot_index),
        .dn_slot_x     (dn_slot_x),
        .dn_slot_data  (dn_slot_data),
        .dn_cw_valid   (dn_cw_valid),
        .dn_cw_x       (dn_cw_x),
        .dn_cw_data    (dn_cw_data),
        .dn_missed     (dn_missed),
        .dn_rx_arrival (dn_rx_arrival)
    );

    // configuration
    wire        vs_req_up;
    wire [15:0] vs_word_up;
    wire        vs_req_dn;
    wire [15:0] vs_word_dn;
    wire        dl_busy;
    wire        ul_busy;
    wire        dl_bank;
    wire        ul_bank;
    wire        tbl_wr_en;
    wire        tbl_wr_sel;
    wire [7:0]  tbl_wr_addr;
    wire [15:0] tbl_wr_data;
    wire        commit_req;
    wire [7:0]  commit_hfn;
    wire        tbl_clear;
    wire        reg_wr_en;
    wire [7:0]  reg_addr;
    wire [15:0] reg_wr_data;
    wire [15:0] car_rd_data;
    wire        tdest_drop;

    cfg #(
        .NUM_CARRIERS (NUM_CARRIERS)
    ) u_cfg (
        .clk           (clk_cfg),
        .rst_n         (rst_func_n),
        .test_en       (tst_se),
        .up_sync       (up_sync),
        .frm_start     (frm_start),
        .frm_hfn       (frm_hfn),
        .up_cw_valid   (up_cw_valid),
        .up_cw_x       (up_cw_x),
        .up_cw_data    (up_cw_data[15:0]),
        .dn_sync       (dn_sync),
        .dn_cw_valid   (dn_cw_valid),
        .dn_cw_x       (dn_cw_x),
        .dn_cw_data    (dn_cw_data),
        .vs_req_up     (vs_req_up),
        .vs_word_up    (vs_word_up),
        .vs_req_dn     (vs_req_dn),
        .vs_word_dn    (vs_word_dn),
        .dl_busy       (dl_busy),
        .ul_busy       (ul_busy),
        .dl_bank       (dl_bank),
        .ul_bank       (ul_bank),
        .tbl_wr_en     (tbl_wr_en),
        .tbl_wr_sel    (tbl_wr_sel),
        .tbl_wr_addr   (tbl_wr_addr),
        .tbl_wr_data   (tbl_wr_data),
        .commit_req    (commit_req),
        .commit_hfn    (commit_hfn),
        .reg_wr_en     (reg_wr_en),
        .reg_rd_en     (),
        .reg_addr      (reg_addr),
        .reg_wr_data   (reg_wr_data),
        .car_rd_data   (car_rd_data),
        .tdest_drop    (tdest_drop),
        .dn_missed     (dn_missed),
        .dn_tx_fill    (dn_tx_fill),
        .dn_rx_arrival (dn_rx_arrival),
        .fifo_slip     (fifo_slip),
        .vs_first      (vs_first),
        .vs_last       (vs_last),
        .dl_delay      (dl_delay),
        .dn_rx_offset  (dn_rx_offset),
        .ul_offset     (ul_offset),
        .dl_copy       (dl_copy),
        .ul_copy       (ul_copy)
    );

    // carriers
    wire                        dl_period_start;
    wire                        dl_axi_bank;
    wire                        drop_inc;
    wire                        drop_overflow;
    wire [4:0]                  drop_carrier;
    wire                        ul_period_start;
    wire                        ul_axi_bank;
    wire                        fill_inc;
    wire                        fill_overflow;
    wire [4:0]                  fill_carrier;
    wire                        read_inc;
    wire                        read_underflow;
    wire [4:0]                  read_carrier;
    wire [NUM_CARRIERS-1:0]     drain_late;
    wire [NUM_CARRIERS-1:0]     car_drop_enable;
    wire [9*NUM_CARRIERS-1:0]   car_drop_base;
    wire [10*NUM_CARRIERS-1:0]  car_drop_size;
    wire [10*NUM_CARRIERS-1:0]  car_drop_count;
    wire [NUM_CARRIERS-1:0]     car_drain_enable;
    wire [9*NUM_CARRIERS-1:0]   car_drain_base;
    wire [10*NUM_CARRIERS-1:0]  car_drain_count;
    wire [NUM_CARRIERS-1:0]     car_drain_pending;
    wire [NUM_CARRIERS-1:0]     car_fill_enable;
    wire [9*NUM_CARRIERS-1:0]   car_fill_base;
    wire [10*NUM_CARRIERS-1:0]  car_fill_size;
    wire [10*NUM_CARRIERS-1:0]  car_fill_count;
    wire [NUM_CARRIERS-1:0]     car_read_ok;
    wire [9*NUM_CARRIERS-1:0]   car_read_addr;
    wire [16*NUM_CARRIERS-1:0]  car_rd_bus;

    genvar carrier;
    generate
        for (carrier = 0; carrier < NUM_CARRIERS; carrier = carrier + 1) begin : car
            carrier_state #(
                .INDEX (carrier)
            ) u_carrier_state (
                .clk             (clk_core_g[CARRIER_GROUP[2*carrier +: 2]]),
                .rst_n           (rst_func_n),
                .reg_wr_en       (reg_wr_en),
                .reg_addr        (reg_addr),
                .reg_wr_data     (reg_wr_data),
                .rd_data         (car_rd_bus[16*carrier +: 16]),
                .dl_period_start (dl_period_start),
                .drop_inc        (drop_inc),
                .drop_overflow   (drop_overflow),
                .drop_carrier    (drop_carrier),
                .drop_enable     (car_drop_enable[carrier]),
                .drop_base       (car_drop_base[9*carrier +: 9]),
                .drop_size       (car_drop_size[10*carrier +: 10]),
                .drop_count      (car_drop_count[10*carrier +: 10]),
                .drain_enable    (car_drain_enable[carrier]),
                .drain_base      (car_drain_base[9*carrier +: 9]),
                .drain_count     (car_drain_count[10*carrier +: 10]),
                .drain_pending   (car_drain_pending[carrier]),
                .drain_late      (drain_late[carrier]),
                .ul_period_start (ul_period_start),
                .fill_inc        (fill_inc),
                .fill_overflow   (fill_overflow),
                .fill_carrier    (fill_carrier),
                .fill_enable     (car_fill_enable[carrier]),
                .fill_base       (car_fill_base[9*carrier +: 9]),
                .fill_size       (car_fill_size[10*carrier +: 10]),
                .fill_count      (car_fill_count[10*carrier +: 10]),
                .read_inc        (read_inc),
                .read_underflow  (read_underflow),
                .read_carrier    (read_carrier),
                .read_ok         (car_read_ok[carrier]),
                .read_addr       (car_read_addr[9*carrier +: 9])
            );
        end
    endgenerate

    // a carrier drives its read data only for its own addresses
    reg [15:0] car_rd_any;
    integer    rd_index;

    always @* begin
        car_rd_any = 16'h0000;
        for (rd_index = 0; rd_index < NUM_CARRIERS; rd_index = rd_index + 1)
            car_rd_any = car_rd_any | car_rd_bus[16*rd_index +: 16];
    end

    assign car_rd_data = car_rd_any;

    // downlink
    wire        dlr_req;
    wire [3:0]  dlr_req_frame;
    wire [2:0]  dlr_req_slot;
    wire [1:0]  dlr_req_period;
    wire [29:0] dlr_slot;
    wire        drop_rd_en;
    wire        drop_rd_bank;
    wire [8:0]  drop_rd_addr;
    wire [29:0] drop_rd_data;

    wire        dlr0_men;
    wire        dlr0_wen;
    wire        dlr0_ren;
    wire [8:0]  dlr0_addr;
    wire [31:0] dlr0_din;
    wire [31:0] dlr0_dout;

    wire        dlr1_men;
    wire        dlr1_wen;
    wire        dlr1_ren;
    wire [8:0]  dlr1_addr;
    wire [31:0] dlr1_din;
    wire [31:0] dlr1_dout;

    wire        drop0_men;
    wire        drop0_wen;
    wire        drop0_ren;
    wire [8:0]  drop0_addr;
    wire [31:0] drop0_din;
    wire [31:0] drop0_dout;

    wire        drop1_men;
    wire        drop1_wen;
    wire        drop1_ren;
    wire [8:0]  drop1_addr;
    wire [31:0] drop1_din;
    wire [31:0] drop1_dout;

    wire        ulr0_men;
    wire        ulr0_wen;
    wire        ulr0_ren;
    wire [8:0]  ulr0_addr;
    wire [31:0] ulr0_din;
    wire [31:0] ulr0_dout;

    wire        ulr1_men;
    wire        ulr1_wen;
    wire        ulr1_ren;
    wire [8:0]  ulr1_addr;
    wire [31:0] ulr1_din;
    wire [31:0] ulr1_dout;

    wire        lul0_men;
    wire        lul0_wen;
    wire        lul0_ren;
    wire [8:0]  lul0_addr;
    wire [31:0] lul0_din;
    wire [31:0] lul0_dout;

    wire        lul1_men;
    wire        lul1_wen;
    wire        lul1_ren;
    wire [8:0]  lul1_addr;
    wire [31:0] lul1_din;
    wire [31:0] lul1_dout;

    wire        cwu_men;
    wire        cwu_wen;
    wire        cwu_ren;
    wire [7:0]  cwu_addr;
    wire [31:0] cwu_din;
    wire [31:0] cwu_dout;

    wire        cwd_men;
    wire        cwd_wen;
    wire        cwd_ren;
    wire [7:0]  cwd_addr;
    wire [31:0] cwd_din;
    wire [31:0] cwd_dout;

    wire        tdl0_men;
    wire        tdl0_wen;
    wire        tdl0_ren;
    wire [7:0]  tdl0_addr;
    wire [15:0] tdl0_din;
    wire [15:0] tdl0_dout;

    wire        tdl1_men;
    wire        tdl1_wen;
    wire        tdl1_ren;
    wire [7:0]  tdl1_addr;
    wire [15:0] tdl1_din;
    wire [15:0] tdl1_dout;

    wire        tul0_men;
    wire        tul0_wen;
    wire        tul0_ren;
    wire [7:0]  tul0_addr;
    wire [15:0] tul0_din;
    wire [15:0] tul0_dout;

    wire        tul1_men;
    wire        tul1_wen;
    wire        tul1_ren;
    wire [7:0]  tul1_addr;
    wire [15:0] tul1_din;
    wire [15:0] tul1_dout;

    dl_remap #(
        .NUM_CARRIERS (NUM_CARRIERS)
    ) u_dl_remap (
        .clk             (clk_dl_remap),
        .rst_n           (rst_func_n),
        .up_sync         (up_sync),
        .frm_start       (frm_start),
        .frm_x           (frm_x),
        .frm_hfn         (frm_hfn),
        .up_slot_valid   (up_slot_valid),
        .up_slot_index   (up_slot_index),
        .up_slot_x       (up_slot_x),
        .up_slot_data    (up_slot_data),
        .tbl_wr_en       (tbl_wr_en),
        .tbl_wr_sel      (tbl_wr_sel),
        .tbl_wr_addr     (tbl_wr_addr),
        .tbl_wr_data     (tbl_wr_data),
        .commit_req      (commit_req),
        .commit_hfn      (commit_hfn),
        .tbl_clear       (tbl_clear),
        .dl_busy         (dl_busy),
        .dl_bank         (dl_bank),
        .dlr_req         (dlr_req),
        .dlr_req_frame   (dlr_req_frame),
        .dlr_req_slot    (dlr_req_slot),
        .dlr_req_period  (dlr_req_period),
        .dlr_slot        (dlr_slot),
        .drop_rd_en      (drop_rd_en),
        .drop_rd_bank    (drop_rd_bank),
        .drop_rd_addr    (drop_rd_addr),
        .drop_rd_data    (drop_rd_data),
        .dl_period_start (dl_period_start),
        .dl_axi_bank     (dl_axi_bank),
        .car_drop_enable (car_drop_enable),
        .car_drop_base   (car_drop_base),
        .car_drop_size   (car_drop_size),
        .car_drop_count  (car_drop_count),
        .drop_inc        (drop_inc),
        .drop_overflow   (drop_overflow),
        .drop_carrier    (drop_carrier),
        .tdl0_men        (tdl0_men),
        .tdl0_wen        (tdl0_wen),
        .tdl0_ren        (tdl0_ren),
        .tdl0_addr       (tdl0_addr),
        .tdl0_din        (tdl0_din),
        .tdl0_dout       (tdl0_dout),
        .tdl1_men        (tdl1_men),
        .tdl1_wen        (tdl1_wen),
        .tdl1_ren        (tdl1_ren),
        .tdl1_addr       (tdl1_addr),
        .tdl1_din        (tdl1_din),
        .tdl1_dout       (tdl1_dout),
        .dlr0_men        (dlr0_men),
        .dlr0_wen        (dlr0_wen),
        .dlr0_ren        (dlr0_ren),
        .dlr0_addr       (dlr0_addr),
        .dlr0_din        (dlr0_din),
        .dlr0_dout       (dlr0_dout),
        .dlr1_men        (dlr1_men),
        .dlr1_wen        (dlr1_wen),
        .dlr1_ren        (dlr1_ren),
        .dlr1_addr       (dlr1_addr),
        .dlr1_din        (dlr1_din),
        .dlr1_dout       (dlr1_dout),
        .drop0_men       (drop0_men),
        .drop0_wen       (drop0_wen),
        .drop0_ren       (drop0_ren),
        .drop0_addr      (drop0_addr),
        .drop0_din       (drop0_din),
        .drop0_dout      (drop0_dout),
        .drop1_men       (drop1_men),
        .drop1_wen       (drop1_wen),
        .drop1_ren       (drop1_ren),
        .drop1_addr      (drop1_addr),
        .drop1_din       (drop1_din),
        .drop1_dout      (drop1_dout)
    );

    dn_framer u_dn_framer (
        .clk            (clk_dn_framer),
        .rst_n          (rst_func_n),
        .frm_start      (frm_start),
        .frm_x          (frm_x),
        .frm_hfn        (frm_hfn),
        .frm_bfn        (frm_bfn),
        .up_sync        (up_sync),
        .dn_sync        (dn_sync),
        .dl_delay       (dl_delay),
        .dl_copy        (dl_copy),
        .vs_first       (vs_first),
        .vs_last        (vs_last),
        .up_cw_valid    (up_cw_valid),
        .up_cw_x        (up_cw_x),
        .up_cw_data     (up_cw_data),
        .cwu_men        (cwu_men),
        .cwu_wen        (cwu_wen),
        .cwu_ren        (cwu_ren),
        .cwu_addr       (cwu_addr),
        .cwu_din        (cwu_din),
        .cwu_dout       (cwu_dout),
        .vs_req_dn      (vs_req_dn),
        .vs_word_dn     (vs_word_dn),
        .dlr_req        (dlr_req),
        .dlr_req_frame  (dlr_req_frame),
        .dlr_req_slot   (dlr_req_slot),
        .dlr_req_period (dlr_req_period),
        .dlr_slot       (dlr_slot),
        .wr_en          (dn_tx_wr_en),
        .wr_data        (dn_tx_wr_data)
    );

    loc_dl #(
        .NUM_CARRIERS (NUM_CARRIERS)
    ) u_loc_dl (
        .clk              (clk_loc_dl),
        .rst_n            (rst_func_n),
        .dl_period_start  (dl_period_start),
        .dl_axi_bank      (dl_axi_bank),
        .car_drain_enable (car_drain_enable),
        .car_drain_base   (car_drain_base),
        .car_drain_count  (car_drain_count),
        .car_drain_pending (car_drain_pending),
        .drop_rd_en       (drop_rd_en),
        .drop_rd_bank     (drop_rd_bank),
        .drop_rd_addr     (drop_rd_addr),
        .drop_rd_data     (drop_rd_data),
        .loc_dl_tdata     (loc_dl_tdata),
        .loc_dl_tdest     (loc_dl_tdest),
        .loc_dl_tlast     (loc_dl_tlast),
        .loc_dl_tvalid    (loc_dl_tvalid),
        .loc_dl_tready    (loc_dl_tready),
        .drain_late       (drain_late)
    );

    // uplink
    wire        ul_clearing;
    wire        ul_slot_valid;
    wire [3:0]  ul_slot_index;
    wire [29:0] ul_slot_data;
    wire        lul_wr_en;
    wire        lul_wr_bank;
    wire [8:0]  lul_wr_addr;
    wire [29:0] lul_wr_data;

    ul_remap #(
        .NUM_CARRIERS (NUM_CARRIERS)
    ) u_ul_remap (
        .clk             (clk_ul_remap),
        .rst_n           (rst_func_n),
        .up_sync         (up_sync),
        .frm_start       (frm_start),
        .utx_x           (utx_x),
        .utx_hfn         (utx_hfn),
        .utx_next_x      (utx_next_x),
        .utx_next_hfn    (utx_next_hfn),
        .dn_sync         (dn_sync),
        .dn_slot_valid   (dn_slot_valid),
        .dn_slot_index   (dn_slot_index),
        .dn_slot_x       (dn_slot_x),
        .dn_slot_data    (dn_slot_data),
        .tbl_wr_en       (tbl_wr_en),
        .tbl_wr_sel      (tbl_wr_sel),
        .tbl_wr_addr     (tbl_wr_addr),
        .tbl_wr_data     (tbl_wr_data),
        .commit_req      (commit_req),
        .commit_hfn      (commit_hfn),
        .tbl_clear       (tbl_clear),
        .ul_busy         (ul_busy),
        .ul_bank         (ul_bank),
        .ul_clearing     (ul_clearing),
        .ul_slot_valid   (ul_slot_valid),
        .ul_slot_index   (ul_slot_index),
        .ul_slot_data    (ul_slot_data),
        .lul_wr_en       (lul_wr_en),
        .lul_wr_bank     (lul_wr_bank),
        .lul_wr_addr     (lul_wr_addr),
        .lul_wr_data     (lul_wr_data),
        .ul_period_start (ul_period_start),
        .ul_axi_bank     (ul_axi_bank),
        .car_read_ok     (car_read_ok),
        .car_read_addr   (car_read_addr),
        .read_inc        (read_inc),
        .read_underflow  (read_underflow),
        .read_carrier    (read_carrier),
        .tul0_men        (tul0_men),
        .tul0_wen        (tul0_wen),
        .tul0_ren        (tul0_ren),
        .tul0_addr       (tul0_addr),
        .tul0_din        (tul0_din),
        .tul0_dout       (tul0_dout),
        .tul1_men        (tul1_men),
        .tul1_wen        (tul1_wen),
        .tul1_ren        (tul1_ren),
        .tul1_addr       (tul1_addr),
        .tul1_din        (tul1_din),
        .tul1_dout       (tul1_dout),
        .ulr0_men        (ulr0_men),
        .ulr0_wen        (ulr0_wen),
        .ulr0_ren        (ulr0_ren),
        .ulr0_addr       (ulr0_addr),
        .ulr0_din        (ulr0_din),
        .ulr0_dout       (ulr0_dout),
        .ulr1_men        (ulr1_men),
        .ulr1_wen        (ulr1_wen),
        .ulr1_ren        (ulr1_ren),
        .ulr1_addr       (ulr1_addr),
        .ulr1_din        (ulr1_din),
        .ulr1_dout       (ulr1_dout),
        .lul0_men        (lul0_men),
        .lul0_wen        (lul0_wen),
        .lul0_ren        (lul0_ren),
        .lul0_addr       (lul0_addr),
        .lul0_din        (lul0_din),
        .lul0_dout       (lul0_dout),
        .lul1_men        (lul1_men),
        .lul1_wen        (lul1_wen),
        .lul1_ren        (lul1_ren),
        .lul1_addr       (lul1_addr),
        .lul1_din        (lul1_din),
        .lul1_dout       (lul1_dout)
    );

    up_framer u_up_framer (
        .clk           (clk_up_framer),
        .rst_n         (rst_func_n),
        .frm_start     (frm_start),
        .frm_x         (frm_x),
        .frm_hfn       (frm_hfn),
        .frm_bfn       (frm_bfn),
        .frm_x_next    (frm_x_next),
        .frm_hfn_next  (frm_hfn_next),
        .up_sync       (up_sync),
        .dn_sync       (dn_sync),
        .restart       (up_tx_restart),
        .ul_offset     (ul_offset),
        .ul_copy       (ul_copy),
        .vs_first      (vs_first),
        .vs_last       (vs_last),
        .dn_cw_valid   (dn_cw_valid),
        .dn_cw_x       (dn_cw_x),
        .dn_cw_data    (dn_cw_data),
        .cwd_men       (cwd_men),
        .cwd_wen       (cwd_wen),
        .cwd_ren       (cwd_ren),
        .cwd_addr      (cwd_addr),
        .cwd_din       (cwd_din),
        .cwd_dout      (cwd_dout),
        .utx_x         (utx_x),
        .utx_hfn       (utx_hfn),
        .utx_next_x    (utx_next_x),
        .utx_next_hfn  (utx_next_hfn),
        .utx_bfn       (),
        .vs_req_up     (vs_req_up),
        .vs_word_up    (vs_word_up),
        .ul_slot_valid (ul_slot_valid),
        .ul_slot_index (ul_slot_index),
        .ul_slot_data  (ul_slot_data),
        .wr_en         (up_tx_wr_en),
        .wr_data       (up_tx_wr_data)
    );

    loc_ul #(
        .NUM_CARRIERS (NUM_CARRIERS)
    ) u_loc_ul (
        .clk             (clk_loc_ul),
        .rst_n           (rst_func_n),
        .loc_ul_tdata    (loc_ul_tdata),
        .loc_ul_tdest    (loc_ul_tdest),
        .loc_ul_tlast    (loc_ul_tlast),
        .loc_ul_tvalid   (loc_ul_tvalid),
        .loc_ul_tready   (loc_ul_tready),
        .tbl_clearing    (ul_clearing),
        .ul_axi_bank     (ul_axi_bank),
        .car_fill_enable (car_fill_enable),
        .car_fill_base   (car_fill_base),
        .car_fill_size   (car_fill_size),
        .car_fill_count  (car_fill_count),
        .fill_inc        (fill_inc),
        .fill_overflow   (fill_overflow),
        .fill_carrier    (fill_carrier),
        .tdest_drop      (tdest_drop),
        .lul_wr_en       (lul_wr_en),
        .lul_wr_bank     (lul_wr_bank),
        .lul_wr_addr     (lul_wr_addr),
        .lul_wr_data     (lul_wr_data)
    );

    // memory test
    wire        mem_hold;
    wire        bist_en;
    wire        bist_men;
    wire        bist_men_short;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_din;

    mbist u_mbist (
        .clk             (clk_mbist),
        .rst_n           (rst_core_n_s),
        .tst_mbist_start (tst_mbist_start),
        .dlr0_dout       (dlr0_dout),
        .dlr1_dout       (dlr1_dout),
        .drop0_dout      (drop0_dout),
        .drop1_dout      (drop1_dout),
        .ulr0_dout       (ulr0_dout),
        .ulr1_dout       (ulr1_dout),
        .lul0_dout       (lul0_dout),
        .lul1_dout       (lul1_dout),
        .cwu_dout        (cwu_dout),
        .cwd_dout        (cwd_dout),
        .tdl0_dout       (tdl0_dout),
        .tdl1_dout       (tdl1_dout),
        .tul0_dout       (tul0_dout),
        .tul1_dout       (tul1_dout),
        .mbist_hold      (mbist_hold),
        .mem_hold        (mem_hold),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_men_short  (bist_men_short),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .tst_mbist_done  (tst_mbist_done),
        .tst_mbist_fail  (tst_mbist_fail),
        .tbl_clear       (tbl_clear)
    );

    // memories
    // the capture registers run on the core reset, so mbist reads them while the functional side is held
    sram_512x32 u_dlr0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (dlr0_men),
        .wen       (dlr0_wen),
        .ren       (dlr0_ren),
        .addr      (dlr0_addr),
        .din       (dlr0_din),
        .dout      (dlr0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_dlr1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (dlr1_men),
        .wen       (dlr1_wen),
        .ren       (dlr1_ren),
        .addr      (dlr1_addr),
        .din       (dlr1_din),
        .dout      (dlr1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_drop0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (drop0_men),
        .wen       (drop0_wen),
        .ren       (drop0_ren),
        .addr      (drop0_addr),
        .din       (drop0_din),
        .dout      (drop0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_drop1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (drop1_men),
        .wen       (drop1_wen),
        .ren       (drop1_ren),
        .addr      (drop1_addr),
        .din       (drop1_din),
        .dout      (drop1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_ulr0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (ulr0_men),
        .wen       (ulr0_wen),
        .ren       (ulr0_ren),
        .addr      (ulr0_addr),
        .din       (ulr0_din),
        .dout      (ulr0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_ulr1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (ulr1_men),
        .wen       (ulr1_wen),
        .ren       (ulr1_ren),
        .addr      (ulr1_addr),
        .din       (ulr1_din),
        .dout      (ulr1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_lul0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (lul0_men),
        .wen       (lul0_wen),
        .ren       (lul0_ren),
        .addr      (lul0_addr),
        .din       (lul0_din),
        .dout      (lul0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_512x32 u_lul1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_long),
        .rst_n     (rst_core_n_s),
        .men       (lul1_men),
        .wen       (lul1_wen),
        .ren       (lul1_ren),
        .addr      (lul1_addr),
        .din       (lul1_din),
        .dout      (lul1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_256x32 u_cwu (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (cwu_men),
        .wen       (cwu_wen),
        .ren       (cwu_ren),
        .addr      (cwu_addr),
        .din       (cwu_din),
        .dout      (cwu_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_256x32 u_cwd (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (cwd_men),
        .wen       (cwd_wen),
        .ren       (cwd_ren),
        .addr      (cwd_addr),
        .din       (cwd_din),
        .dout      (cwd_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_256x16 u_tdl0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (tdl0_men),
        .wen       (tdl0_wen),
        .ren       (tdl0_ren),
        .addr      (tdl0_addr),
        .din       (tdl0_din),
        .dout      (tdl0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_256x16 u_tdl1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (tdl1_men),
        .wen       (tdl1_wen),
        .ren       (tdl1_ren),
        .addr      (tdl1_addr),
        .din       (tdl1_din),
        .dout      (tdl1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_256x16 u_tul0 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (tul0_men),
        .wen       (tul0_wen),
        .ren       (tul0_ren),
        .addr      (tul0_addr),
        .din       (tul0_din),
        .dout      (tul0_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );

    sram_256x16 u_tul1 (
        .clk       (clk_sram),
        .bist_clk  (clk_bist_short),
        .rst_n     (rst_core_n_s),
        .men       (tul1_men),
        .wen       (tul1_wen),
        .ren       (tul1_ren),
        .addr      (tul1_addr),
        .din       (tul1_din),
        .dout      (tul1_dout),
        .mem_hold  (mem_hold),
        .bist_en   (bist_en),
        .bist_men  (bist_men_short),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr[7:0]),
        .bist_din  (bist_din)
    );
endmodule
