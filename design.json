{
  "top": "ventspils_age",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/round_robin_arbiter.v",
    "rtl/bank_allocator.v",
    "rtl/sram_256x128.v",
    "rtl/memory_bank.v",
    "rtl/ring_receive.v",
    "rtl/ring_forward.v",
    "rtl/tile_stream.v",
    "rtl/config_crossing.v",
    "rtl/ahb_registers.v",
    "rtl/ventspils_age.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ventspils_age_tb",
    "files": ["models/fakeram_256x128.v", "tb/ahb_master.sv", "tb/ring_sender.sv", "tb/ring_receiver.sv",
              "tb/tile_source.sv", "tb/tile_sink.sv", "tb/ventspils_age_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +skew=0", "+test=sizes +skew=2", "+test=registers +skew=3",
                 "+test=change +skew=5", "+test=backpressure +skew=8 +reset_skew=12 +seed=3",
                 "+test=core_reset +skew=1 +seed=4", "+test=host_reset +skew=6 +seed=5",
                 "+test=random_reset +skew=4 +seed=6", "+test=crossing +seed=7", "+test=early +skew=7",
                 "+test=header +skew=1", "+test=handshake +skew=2 +seed=8"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ventspils_age_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_gather_cycles", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
