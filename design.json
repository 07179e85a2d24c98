{
 "top": "xeng_top",
 "files": [
  "rtl/common/xeng_pkg.sv",
  "rtl/common/xeng_clock_gate.sv",
  "rtl/common/xeng_sram_256x128.sv",
  "rtl/common/xeng_sram_256x256.sv",
  "rtl/common/xeng_sram_256x64.sv",
  "rtl/common/xeng_sync.sv",
  "rtl/slice/xeng_collector.sv",
  "rtl/slice/xeng_front_skid.sv",
  "rtl/slice/xeng_input_bank.sv",
  "rtl/slice/xeng_operand_fetch.sv",
  "rtl/slice/xeng_slice.sv",
  "rtl/slice/xeng_slice_store.sv",
  "rtl/slice/xeng_store_accum.sv",
  "rtl/slice/xeng_store_power.sv",
  "rtl/slice/xeng_store_ring.sv",
  "rtl/slice/xeng_store_vis_fifo.sv",
  "rtl/slice/xeng_tile.sv",
  "rtl/slice/xeng_tile_cell.sv",
  "rtl/top/xeng_config.sv",
  "rtl/top/xeng_dedisp.sv",
  "rtl/top/xeng_dedisp_delay.sv",
  "rtl/top/xeng_reg_port.sv",
  "rtl/top/xeng_skid.sv",
  "rtl/top/xeng_top.sv",
  "rtl/top/xeng_top_resets.sv",
  "rtl/top/xeng_trigger.sv",
  "rtl/top/xeng_vis_merge.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.735,
   "target_ns": 0.735
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xeng_tb",
  "files": [
   "tb/xeng_model.sv",
   "tb/xeng_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=backpressure",
   "+test=gap",
   "+test=trigger",
   "+test=shortdump",
   "+test=noise +verilator+rand+reset+2 +verilator+seed+7",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
   "+test=ringdepth",
   "+test=stalls +seed=3",
   "+test=dumprepeat"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/xeng_model.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeram_256x128",
  "xeng_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": null,
  "sdc": [
   "flow/constraints/xeng_top.sdc"
  ]
 },
 "goal": {
  "figure": "column_cycles_per_block",
  "claimed": 6144
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
