{
  "top": "polar_decoder",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/message_bank.sv",
    "rtl/read_permute.sv",
    "rtl/butterfly_unit.sv",
    "rtl/write_permute.sv",
    "rtl/early_stop.sv",
    "rtl/stage_scheduler.sv",
    "rtl/decoder_core.sv",
    "rtl/stream_loader.sv",
    "rtl/output_stream.sv",
    "rtl/apb_registers.sv",
    "rtl/config_sync.sv",
    "rtl/polar_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "polar_decoder_tb",
    "files": ["tb/polar_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=lengths", "+test=caps", "+test=backpressure",
                 "+test=config", "+test=registers", "+test=framing", "+test=core_reset",
                 "+test=apb_reset", "+test=mixed", "+test=gating", "+test=crossing"]
  },
  "spec": "doc/specification.rst",
  "model": "model/polar_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hardware Implementation of a Soft Cancellation Decoder for Polar Codes (Berhault, Leroux, Jego, Dallet)"]}
}
