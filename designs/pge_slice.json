{
  "top": "pge_slice",
  "files": [
    "rtl/common/pge_bucket_ram.sv",
    "rtl/common/pge_clock_gate.sv",
    "rtl/common/pge_march_bist.sv",
    "rtl/common/pge_staging_ram.sv",
    "rtl/slice/pge_slice_pkg.sv",
    "rtl/slice/pge_bucket_store.sv",
    "rtl/slice/pge_bucket_writer.sv",
    "rtl/slice/pge_coalescer.sv",
    "rtl/slice/pge_drainer.sv",
    "rtl/slice/pge_extractor.sv",
    "rtl/slice/pge_request_path.sv",
    "rtl/slice/pge_skid_buffer.sv",
    "rtl/slice/pge_slice.sv",
    "rtl/slice/pge_slice_bist.sv",
    "rtl/slice/pge_staging_buffer.sv",
    "rtl/slice/pge_wait_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pge_tb",
    "files": [
      "rtl/common/pge_reset_sync.sv",
      "rtl/common/pge_window_ram.sv",
      "rtl/top/pge_bist_control.sv",
      "rtl/top/pge_distributor.sv",
      "rtl/top/pge_output_stage.sv",
      "rtl/top/pge_pair_input.sv",
      "rtl/top/pge_payload_fifo.sv",
      "rtl/top/pge_read_merge.sv",
      "rtl/top/pge_reorder_window.sv",
      "rtl/top/pge_request_queue.sv",
      "rtl/top/pge_reset_control.sv",
      "rtl/top/pge_response_fanout.sv",
      "rtl/top/pge_round_robin.sv",
      "rtl/top/pge_scatter_crossbar.sv",
      "rtl/top/pge_slot_valid.sv",
      "rtl/top/pge_top.sv",
      "tb/pge_ref_model.sv",
      "tb/pge_axi_slave.sv",
      "tb/pge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uneven +seed=2",
      "+test=strided +seed=3",
      "+test=config +seed=4",
      "+test=limits +seed=5",
      "+test=axi +seed=6",
      "+test=backpressure +seed=7",
      "+test=even_window +seed=8",
      "+test=reset +seed=9",
      "+test=bist +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pge_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pge_slice/config.mk",
    "sdc": [
      "flow/constraints/pge_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payloads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
