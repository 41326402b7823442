{
  "top": "carob_jam",
  "files": [
    "build/eco/src/rtl/jam_crc_pkg.sv",
    "build/eco/src/rtl/jam_pkg.sv",
    "build/eco/src/rtl/jam_crc_check.sv",
    "build/eco/src/rtl/jam_crc_regen.sv",
    "build/eco/src/rtl/jam_sync.sv",
    "build/eco/src/rtl/jam_elastic_read.sv",
    "build/eco/src/rtl/jam_elastic_write.sv",
    "build/eco/src/rtl/jam_matcher.sv",
    "build/eco/src/rtl/jam_port_regs.sv",
    "build/eco/src/rtl/jam_reset_sync.sv",
    "build/eco/src/rtl/jam_reset_stage.sv",
    "build/eco/src/rtl/jam_rx_capture.sv",
    "build/eco/src/rtl/jam_tx_stage.sv",
    "build/eco/src/rtl/jam_port.sv",
    "build/eco/src/rtl/jam_clock_mux.sv",
    "build/eco/src/rtl/jam_sram_128x64.sv",
    "build/eco/src/rtl/jam_flit_buffer.sv",
    "build/eco/src/rtl/jam_phase_counter.sv",
    "build/eco/src/rtl/jam_read_path.sv",
    "build/eco/src/rtl/jam_reg_bus.sv",
    "build/eco/src/rtl/jam_reg_port.sv",
    "build/eco/src/rtl/jam_release.sv",
    "build/eco/src/rtl/jam_ones_count.sv",
    "build/eco/src/rtl/jam_retry_tracker.sv",
    "build/eco/src/rtl/jam_top_regs.sv",
    "build/eco/src/rtl/jam_tx_scheduler.sv",
    "build/eco/src/rtl/carob_jam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carob_jam_tb",
    "files": [
      "build/eco/src/tb/jam_tb_pkg.sv",
      "build/eco/src/tb/jam_clock.sv",
      "build/eco/src/tb/jam_die.sv",
      "build/eco/src/tb/jam_reg_driver.sv",
      "build/eco/src/tb/jam_scoreboard.sv",
      "build/eco/src/tb/carob_jam_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=delay +cases=build/eco/src/tests/cases",
      "+test=replay +cases=build/eco/src/tests/cases",
      "+test=skew +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=shift +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/jam_model.py",
  "macros": [
    "fakeregfile_128x64",
    "jam_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carob_jam/config.mk",
    "sdc": [
      "constraints/carob_jam.func.sdc"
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
