{
  "top": "toa_partition",
  "files": [
    "rtl/toa_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/register_fifo.sv",
    "rtl/region_counters.sv",
    "rtl/link_input.sv",
    "rtl/phase_toggle.sv",
    "rtl/phase_detector.sv",
    "rtl/hit_decoder.sv",
    "rtl/throttle_mask.sv",
    "rtl/stage_fifo.sv",
    "rtl/sort_writer.sv",
    "rtl/spill_requester.sv",
    "rtl/slice_reader.sv",
    "rtl/occupancy_report.sv",
    "rtl/toa_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_link",
      "period_ns": 24.999,
      "target_ns": 24.999
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "toa_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sram_1p_512x64.sv",
      "rtl/link_phase.sv",
      "rtl/config_decoder.sv",
      "rtl/slice_control.sv",
      "rtl/occupancy_predictor.sv",
      "rtl/spill_arbiter.sv",
      "rtl/overflow_pool.sv",
      "rtl/slice_merger.sv",
      "rtl/uplink_framer.sv",
      "rtl/throttle_output.sv",
      "rtl/toa_top.sv",
      "tb/toa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=link_reset",
      "+test=ready_random",
      "+test=backlog",
      "+test=late_window",
      "+test=close_race",
      "+test=pool",
      "+test=largest",
      "+test=throttle",
      "+test=counter_reset",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/toa_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/toa_partition/setup.tcl",
    "sdc": [
      "constraints/toa_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_offered_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}