{
 "top": "kanun_demod",
 "files": [
  "rtl/apb_clk_side.sv",
  "rtl/apb_regs.sv",
  "rtl/axis_input.sv",
  "rtl/axis_output.sv",
  "rtl/carrier_fll.sv",
  "rtl/carrier_nco.sv",
  "rtl/clock_gate.sv",
  "rtl/derotator_lane.sv",
  "rtl/doppler_predictor.sv",
  "rtl/farrow_lane.sv",
  "rtl/frame_tracker.sv",
  "rtl/gardner_loop.sv",
  "rtl/history_access.sv",
  "rtl/interp_control.sv",
  "rtl/output_derotator.sv",
  "rtl/pilot_unit.sv",
  "rtl/pl_scrambler.sv",
  "rtl/sincos_table.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x32.sv",
  "rtl/symbol_delay.sv",
  "rtl/symbol_packer.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_reset.sv",
  "rtl/kanun_demod.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "pclk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kanun_demod_tb",
  "files": [
   "tb/apb_master.sv",
   "tb/kanun_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=lowrate",
   "+test=short",
   "+test=fll_step",
   "+test=lockloss",
   "+test=drain",
   "+test=idle",
   "+test=resets",
   "+test=apb",
   "+test=gap",
   "+test=fill",
   "+test=pause"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/kanun_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/kanun_demod_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}