{
  "top": "dtu_enc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/kept_mux.sv",
    "rtl/kept_and.sv",
    "rtl/kept_tie_low.sv",
    "rtl/kept_tie_high.sv",
    "rtl/kept_inv.sv",
    "rtl/dfb_ram.sv",
    "rtl/table_ram.sv",
    "rtl/dtu_rx.sv",
    "rtl/scrambler.sv",
    "rtl/rs_coeff_table.sv",
    "rtl/rs_encoder.sv",
    "rtl/dfb_writer.sv",
    "rtl/prefetch_queue.sv",
    "rtl/table_port.sv",
    "rtl/fill_scrambler.sv",
    "rtl/tail_term.sv",
    "rtl/tone_mapper.sv",
    "rtl/tone_out.sv",
    "rtl/lane_regs.sv",
    "rtl/dtu_lane.sv",
    "rtl/ahb_slave.sv",
    "rtl/bridge_ahb.sv",
    "rtl/bridge_core.sv",
    "rtl/dtu_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ahb_hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dtu_enc_tb",
    "files": [
      "tb/dtu_model_pkg.sv",
      "tb/ahb_master.sv",
      "tb/dtu_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=leftover,frame_two,idle_link,early_status,end_strobe,partial_word +seed=1",
      "+test=swap +seed=1",
      "+test=ahb +seed=1",
      "+test=race +seed=1",
      "+test=resets +seed=1",
      "+test=corners +seed=1",
      "+test=golden +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dtu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
