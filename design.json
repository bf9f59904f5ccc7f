{
  "top": "neptunite_int",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/atom_sram.sv",
    "rtl/beat_slice.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/kick.sv",
    "rtl/energy_term.sv",
    "rtl/lane.sv",
    "rtl/prefetcher.sv",
    "rtl/slot_allocator.sv",
    "rtl/write_crossbar.sv",
    "rtl/atom_store.sv",
    "rtl/migration_in.sv",
    "rtl/migration_out.sv",
    "rtl/energy_accumulator.sv",
    "rtl/thermostat.sv",
    "rtl/config_ring.sv",
    "rtl/step_control.sv",
    "rtl/neptunite_int.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neptunite_int_tb",
    "files": [
      "tb/neptunite_int_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=migration",
      "+test=thermostat",
      "+test=ring",
      "+test=full_cell",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=boundary",
      "+test=status_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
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
