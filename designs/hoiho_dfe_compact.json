{
  "top": "hoiho_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/lib/dfe_clock_gate.sv",
    "rtl/lib/dfe_reset_sync.sv",
    "rtl/lib/dfe_sync2.sv",
    "rtl/tile/tile_buffer.sv",
    "rtl/tile/tile_row_queue.sv",
    "rtl/tile/tile_fir.sv",
    "rtl/tile/tile_slicer.sv",
    "rtl/tile/tile_decision.sv",
    "rtl/tile/tile_coef.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/dfe_tile.sv",
    "rtl/top/dfe_ingress.sv",
    "rtl/top/dfe_distributor.sv",
    "rtl/top/dfe_scheduler.sv",
    "rtl/top/dfe_collector.sv",
    "rtl/top/dfe_reorder_ram.sv",
    "rtl/top/dfe_reorder.sv",
    "build/compact/metal/rtl/top/dfe_cfg_port.sv",
    "rtl/top/dfe_coef_bcast.sv",
    "rtl/top/hoiho_dfe.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/dfe_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "dfe_tile"
  ],
  "bench": {
    "top": "hoiho_dfe_tb",
    "files": [
      "build/compact/metal/tb/hoiho_dfe_reference.sv",
      "build/compact/metal/tb/hoiho_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_workload.samples.hex",
      "tests/cases/model_workload.coef.hex",
      "tests/cases/model_workload.decisions.hex",
      "tests/cases/model_stress.samples.hex",
      "tests/cases/model_stress.coef.hex",
      "tests/cases/model_stress.decisions.hex",
      "tests/cases/model_blockstart.samples.hex",
      "tests/cases/model_blockstart.coef.hex",
      "tests/cases/model_blockstart.decisions.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop",
      "+test=commit",
      "+test=double_commit",
      "+test=always_valid",
      "+test=stall",
      "+test=gaps",
      "+test=cfg_reset +id_phase",
      "+test=core_reset",
      "+test=output",
      "+test=model",
      "+test=race"
    ]
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hoiho_dfe.func.sdc"
    ]
  }
}
