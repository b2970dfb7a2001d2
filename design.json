{
  "top": "lle_port",
  "files": [
    "rtl/lle_pkg.sv",
    "rtl/apb_core_regs.sv",
    "rtl/apb_counter.sv",
    "rtl/apb_regs.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_test_mux.sv",
    "rtl/crc_accumulate.sv",
    "rtl/crc_correct.sv",
    "rtl/fec_locate.sv",
    "rtl/fec_syndrome.sv",
    "rtl/flit_rx.sv",
    "rtl/flit_rx_bank.sv",
    "rtl/flit_tx.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_frame.sv",
    "rtl/lane_reader.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_tx.sv",
    "rtl/lane_writer.sv",
    "rtl/link_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/rx_merge.sv",
    "rtl/script_mem.sv",
    "rtl/script_seq.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_fec.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_replay_store.sv",
    "rtl/tx_scheduler.sv",
    "rtl/lle_port.sv"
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
      "model/lle_ref_pkg.sv",
      "tb/lle_port_tb.sv"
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
  "model": "model/lle_ref_pkg.sv",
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
