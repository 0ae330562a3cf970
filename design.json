{
  "top": "smb_top",
  "files": [
    "rtl/common/smb_clock_gate.sv",
    "rtl/common/smb_sram_256x128.sv",
    "rtl/common/smb_sram_256x64.sv",
    "rtl/common/smb_sync.sv",
    "rtl/partition/smb_data_channel.sv",
    "rtl/partition/smb_descriptor_store.sv",
    "rtl/partition/smb_expander.sv",
    "rtl/partition/smb_load_queue.sv",
    "rtl/partition/smb_partition.sv",
    "rtl/partition/smb_read_decode.sv",
    "rtl/partition/smb_row_assembler.sv",
    "rtl/top/smb_load_bus.sv",
    "rtl/top/smb_mbist_sequencer.sv",
    "rtl/top/smb_packer.sv",
    "rtl/top/smb_read_steer.sv",
    "rtl/top/smb_reset_sync.sv",
    "rtl/top/smb_ring_node.sv",
    "rtl/top/smb_status_snapshot.sv",
    "rtl/top/smb_tap.sv",
    "rtl/top/smb_toggle_receiver.sv",
    "rtl/top/smb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "smb_tb",
    "files": [
      "tb/smb_tb_fault_pkg.sv",
      "tb/smb_tb_jtag_device.sv",
      "tb/smb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=arbitration",
      "+test=parity",
      "+test=ring",
      "+test=tap",
      "+test=mbist",
      "+test=resets",
      "+test=crossings",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=powerup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/smb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "smb_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/smb_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bytes_per_cycle_per_partition",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
