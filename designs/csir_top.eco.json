{
  "top": "csir_top",
  "files": [
    "build/eco/rtl/common/csir_pkg.sv",
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/regfile_128x64.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/common/sram_256x128.sv",
    "build/eco/rtl/common/sram_256x64.sv",
    "build/eco/rtl/common/sync_cell.sv",
    "build/eco/rtl/part/bank_array.sv",
    "build/eco/rtl/part/copier.sv",
    "build/eco/rtl/part/correlator.sv",
    "build/eco/rtl/part/correlator_lane.sv",
    "build/eco/rtl/part/csir_part.sv",
    "build/eco/rtl/part/frequency_combiner.sv",
    "build/eco/rtl/part/norm_accumulator.sv",
    "build/eco/rtl/part/pass_control.sv",
    "build/eco/rtl/part/power_unit.sv",
    "build/eco/rtl/part/precoder_builder.sv",
    "build/eco/rtl/part/precoder_quantizer.sv",
    "build/eco/rtl/part/readout_port.sv",
    "build/eco/rtl/part/record_handling.sv",
    "build/eco/rtl/part/spatial_expander.sv",
    "build/eco/rtl/part/trig_table.sv",
    "build/eco/rtl/part/working_copy.sv",
    "build/eco/rtl/top/apb_registers.sv",
    "build/eco/rtl/top/chain_stage.sv",
    "build/eco/rtl/top/config_crossing.sv",
    "build/eco/rtl/top/csir_top.sv",
    "build/eco/rtl/top/metric_pipeline.sv",
    "build/eco/rtl/top/readout_controller.sv",
    "build/eco/rtl/top/readout_stage.sv",
    "build/eco/rtl/top/reciprocal_divider.sv",
    "build/eco/rtl/top/reducer.sv",
    "build/eco/rtl/top/report_decoder.sv",
    "build/eco/rtl/top/report_scheduler.sv",
    "build/eco/rtl/top/reset_hold.sv",
    "build/eco/rtl/top/row_store.sv",
    "build/eco/rtl/top/spine_stage.sv",
    "build/eco/rtl/top/stream_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csir_tb",
    "files": [
      "tb/csir_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/eco/cases",
      "+case=stalls +stall=30 +seed=2 +cases=build/eco/cases",
      "+case=ranks +cases=build/eco/cases",
      "+case=rotating +cases=build/eco/cases",
      "+case=backtoback +cases=build/eco/cases",
      "+case=race +cases=build/eco/cases",
      "+case=core_reset +cases=build/eco/cases",
      "+case=apb_reset +cases=build/eco/cases",
      "+case=quantizer_edges +cases=build/eco/cases",
      "+case=malformed +cases=build/eco/cases",
      "+case=metric_stall +cases=build/eco/cases",
      "+case=sparse +test_mode=1 +cases=build/eco/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csir_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "csir_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csir_top/func.sdc"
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
