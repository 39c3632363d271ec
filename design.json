{
  "top": "turmeric_idr",
  "files": [
    "rtl/idr_pkg.sv",
    "rtl/idr_acs.sv",
    "rtl/idr_acs_slice.sv",
    "rtl/idr_bmu.sv",
    "rtl/idr_byte_buffer.sv",
    "rtl/idr_c1_skid.sv",
    "rtl/idr_clock_gate.sv",
    "rtl/idr_descriptor_queue.sv",
    "rtl/idr_ibuf.sv",
    "rtl/idr_known_table.sv",
    "rtl/idr_pass_stage.sv",
    "rtl/idr_realign.sv",
    "rtl/idr_ring.sv",
    "rtl/idr_ring_frame.sv",
    "rtl/idr_ring_registers.sv",
    "rtl/idr_sram_256x256.sv",
    "rtl/idr_sram_256x32.sv",
    "rtl/idr_surv.sv",
    "rtl/idr_sync.sv",
    "rtl/idr_traceback_step.sv",
    "rtl/idr_track_writer.sv",
    "rtl/turmeric_idr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "turmeric_idr_tb",
    "files": [
      "model/idr_model.sv",
      "tb/idr_bench_pkg.sv",
      "tb/idr_ring_host.sv",
      "tb/turmeric_idr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=window",
      "+test=stall",
      "+test=pressure",
      "+test=weak",
      "+test=resets",
      "+test=registers",
      "+test=known",
      "+test=mix",
      "+test=mix +seed=2",
      "+test=metric"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/idr_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
