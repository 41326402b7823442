{
  "top": "jam_port",
  "files": [
    "rtl/jam_crc_pkg.sv",
    "rtl/jam_pkg.sv",
    "rtl/jam_crc_check.sv",
    "rtl/jam_crc_regen.sv",
    "rtl/jam_sync.sv",
    "rtl/jam_elastic_read.sv",
    "rtl/jam_elastic_write.sv",
    "rtl/jam_matcher.sv",
    "rtl/jam_port_regs.sv",
    "rtl/jam_reset_sync.sv",
    "rtl/jam_rx_capture.sv",
    "rtl/jam_tx_stage.sv",
    "rtl/jam_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carob_jam_tb",
    "files": [
      "rtl/jam_clock_mux.sv",
      "rtl/jam_sram_128x64.sv",
      "rtl/jam_flit_buffer.sv",
      "rtl/jam_phase_counter.sv",
      "rtl/jam_read_path.sv",
      "rtl/jam_reg_bus.sv",
      "rtl/jam_reg_port.sv",
      "rtl/jam_release.sv",
      "rtl/jam_ones_count.sv",
      "rtl/jam_retry_tracker.sv",
      "rtl/jam_top_regs.sv",
      "rtl/jam_tx_scheduler.sv",
      "rtl/carob_jam.sv",
      "tb/jam_tb_pkg.sv",
      "tb/jam_clock.sv",
      "tb/jam_die.sv",
      "tb/jam_reg_driver.sv",
      "tb/jam_scoreboard.sv",
      "tb/carob_jam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=errors",
      "+test=delay",
      "+test=replay",
      "+test=skew",
      "+test=resets",
      "+test=registers",
      "+test=held_slot",
      "+test=flush_edge",
      "+test=live_writes",
      "+test=counter_carry"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/jam_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/jam_port/config.mk",
    "sdc": [
      "constraints/jam_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "On-Package Memory with UCIe",
      "UCIe (Universal Chiplet Interconnect Express): the chiplet interconnect protocol stack in depth"
    ]
  }
}
