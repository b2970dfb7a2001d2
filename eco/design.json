{
  "top": "lle_port",
  "files": [
    "build/eco/src/rtl/lle_pkg.sv",
    "build/eco/src/rtl/apb_core_regs.sv",
    "build/eco/src/rtl/apb_counter.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/apb_slave.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_test_mux.sv",
    "build/eco/src/rtl/crc_accumulate.sv",
    "build/eco/src/rtl/crc_correct.sv",
    "build/eco/src/rtl/fec_locate.sv",
    "build/eco/src/rtl/fec_syndrome.sv",
    "build/eco/src/rtl/flit_rx.sv",
    "build/eco/src/rtl/flit_rx_bank.sv",
    "build/eco/src/rtl/flit_tx.sv",
    "build/eco/src/rtl/lane_aligner.sv",
    "build/eco/src/rtl/lane_reader.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/lane_tx.sv",
    "build/eco/src/rtl/lane_writer.sv",
    "build/eco/src/rtl/link_ctrl.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_merge.sv",
    "build/eco/src/rtl/script_mem.sv",
    "build/eco/src/rtl/script_seq.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/tx_crc.sv",
    "build/eco/src/rtl/tx_fec.sv",
    "build/eco/src/rtl/tx_packer.sv",
    "build/eco/src/rtl/tx_replay_store.sv",
    "build/eco/src/rtl/tx_scheduler.sv",
    "build/eco/src/rtl/lle_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9994,
      "target_ns": 0.9994
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9994,
      "target_ns": 0.9994
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9994,
      "target_ns": 0.9994
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9994,
      "target_ns": 0.9994
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lle_port_tb",
    "files": [
      "build/eco/src/model/lle_ref_pkg.sv",
      "build/eco/src/tb/lle_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nak_replay +seed=2",
      "+test=injection +seed=3",
      "+test=fec +seed=4",
      "+test=skew +ppm=600 +seed=5",
      "+test=skew +ppm=-600 +seed=6",
      "+test=align +seed=7",
      "+test=resets +seed=8",
      "+test=apb +seed=9 +counters",
      "+test=overflow +ppm=600 +seed=10",
      "+test=overflow +ppm=-600 +seed=11",
      "+test=overflow +skew_ps=4500 +ppm=600 +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lle_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/lle_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Compute Express Link Specification, Revision 3.0",
      "PCI Express Base Specification, Revision 6.0",
      "ECMA-182",
      "ITU-T Recommendation O.150"
    ]
  }
}
