{
 "top": "adm",
 "files": [
  "rtl/adm.v",
  "rtl/carrier_state.v",
  "rtl/cfg.v",
  "rtl/cfg_ack_queue.v",
  "rtl/cfg_forward.v",
  "rtl/cfg_regs.v",
  "rtl/cfg_rx.v",
  "rtl/clk_rst.v",
  "rtl/clock_flop.v",
  "rtl/clock_gate.v",
  "rtl/clock_mux.v",
  "rtl/crc16.v",
  "rtl/dl_remap.v",
  "rtl/dn_deframer.v",
  "rtl/dn_framer.v",
  "rtl/loc_dl.v",
  "rtl/loc_ul.v",
  "rtl/mbist.v",
  "rtl/port_fifo.v",
  "rtl/reset_sync.v",
  "rtl/sram_256x16.v",
  "rtl/sram_256x32.v",
  "rtl/sram_512x32.v",
  "rtl/sync_2ff.v",
  "rtl/ul_remap.v",
  "rtl/up_deframer.v",
  "rtl/up_framer.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_up",
   "period_ns": 16.276,
   "target_ns": 16.276
  },
  {
   "port": "clk_dn",
   "period_ns": 32.552,
   "target_ns": 32.552
  },
  {
   "port": "clk_tst",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_up_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_dn_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_tst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "adm_tb",
  "files": [
   "tb/adm_model.sv",
   "tb/adm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shift_random",
   "+test=throughput +seed=2 +verilator+seed+2",
   "+test=mbist",
   "+test=config",
   "+test=table_load",
   "+test=resets",
   "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
   "+test=relock +seed=9 +verilator+seed+9",
   "+test=carriers",
   "+test=stale",
   "+test=slip"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/adm_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slots_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
