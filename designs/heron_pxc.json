{
  "top": "heron_pxc",
  "files": [
    "rtl/heron_pkg.sv",
    "rtl/heron_alu.sv",
    "rtl/heron_clock_gate.sv",
    "rtl/heron_crossbar.sv",
    "rtl/heron_csr.sv",
    "rtl/heron_ecc_dec.sv",
    "rtl/heron_ecc_enc.sv",
    "rtl/heron_eng_port.sv",
    "rtl/heron_evict_rows.sv",
    "rtl/heron_fifo.sv",
    "rtl/heron_fill_enc.sv",
    "rtl/heron_line_buffer.sv",
    "rtl/heron_link.sv",
    "rtl/heron_miss_queue.sv",
    "rtl/heron_pxc.sv",
    "rtl/heron_reset_sync.sv",
    "rtl/heron_skid.sv",
    "rtl/heron_slice.sv",
    "rtl/heron_slice_ctrl.sv",
    "rtl/heron_slice_data.sv",
    "rtl/heron_slice_exec.sv",
    "rtl/heron_slice_lineop.sv",
    "rtl/heron_slice_pending.sv",
    "rtl/heron_slice_rsp.sv",
    "rtl/heron_slice_tags.sv",
    "rtl/heron_snoop.sv",
    "rtl/heron_sync.sv",
    "rtl/heron_tracker.sv",
    "rtl/heron_wb_check.sv",
    "rtl/mem_data.sv",
    "rtl/mem_line.sv",
    "rtl/mem_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_csr",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "heron_tb",
    "files": [
      "tb/heron_ref_model.sv",
      "tb/heron_host.sv",
      "tb/heron_tb_engine.sv",
      "tb/heron_tb_csr.sv",
      "tb/heron_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=order",
      "+test=backpressure",
      "+test=snoop",
      "+test=evict",
      "+test=errors",
      "+test=pending",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/heron_ref_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x64",
    "fakeram7_64x256",
    "heron_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/heron_pxc.func.sdc",
      "flow/heron_pxc.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
