{
  "top": "csir_part",
  "files": [
    "rtl/common/csir_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/part/bank_array.sv",
    "rtl/part/copier.sv",
    "rtl/part/correlator.sv",
    "rtl/part/correlator_lane.sv",
    "rtl/part/csir_part.sv",
    "rtl/part/frequency_combiner.sv",
    "rtl/part/norm_accumulator.sv",
    "rtl/part/pass_control.sv",
    "rtl/part/power_unit.sv",
    "rtl/part/precoder_builder.sv",
    "rtl/part/precoder_quantizer.sv",
    "rtl/part/readout_port.sv",
    "rtl/part/record_handling.sv",
    "rtl/part/spatial_expander.sv",
    "rtl/part/trig_table.sv",
    "rtl/part/working_copy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csir_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_cell.sv",
      "rtl/top/apb_registers.sv",
      "rtl/top/chain_stage.sv",
      "rtl/top/config_crossing.sv",
      "rtl/top/csir_top.sv",
      "rtl/top/metric_pipeline.sv",
      "rtl/top/readout_controller.sv",
      "rtl/top/readout_stage.sv",
      "rtl/top/reciprocal_divider.sv",
      "rtl/top/reducer.sv",
      "rtl/top/report_decoder.sv",
      "rtl/top/report_scheduler.sv",
      "rtl/top/reset_hold.sv",
      "rtl/top/row_store.sv",
      "rtl/top/spine_stage.sv",
      "rtl/top/stream_slice.sv",
      "tb/csir_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=stalls +stall=30 +seed=2",
      "+case=ranks",
      "+case=rotating",
      "+case=backtoback",
      "+case=race",
      "+case=core_reset",
      "+case=apb_reset",
      "+case=two_residents",
      "+case=malformed",
      "+case=metric_stall",
      "+case=sparse +test_mode=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csir_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csir_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
