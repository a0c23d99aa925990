{
  "top": "ldpc_decoder",
  "files": [
    "build/eco-src/rtl/ldpc_code_pkg.sv",
    "build/eco-src/rtl/clock_gate.sv",
    "build/eco-src/rtl/reset_sync.sv",
    "build/eco-src/rtl/sram_64x256.sv",
    "build/eco-src/rtl/bit_store.sv",
    "build/eco-src/rtl/ch_ingress.sv",
    "build/eco-src/rtl/decoder_config.sv",
    "build/eco-src/rtl/load_unit.sv",
    "build/eco-src/rtl/slot_control.sv",
    "build/eco-src/rtl/code_table.sv",
    "build/eco-src/rtl/circulant_rotator.sv",
    "build/eco-src/rtl/check_array.sv",
    "build/eco-src/rtl/flip_unit.sv",
    "build/eco-src/rtl/sweep_sequencer.sv",
    "build/eco-src/rtl/decode_core.sv",
    "build/eco-src/rtl/drain_unit.sv",
    "build/eco-src/rtl/bm_egress.sv",
    "build/eco-src/rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.769, "target_ns": 0.769}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": ["sim/fakeram7_64x256.sv", "sim/asap7_icg.sv", "build/eco-src/tb/ldpc_decoder_tb.sv"],
    "inc": [],
    "data": ["build/eco-src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +interval_from=3 +max_interval=864 +cases=build/eco-src/tests/cases",
      "+test=passlimit4 +max_interval=864 +interval_from=3 +interval_to=8 +cases=build/eco-src/tests/cases",
      "+test=partial +pace=1728 +cases=build/eco-src/tests/cases",
      "+test=idle +pace_first=3000 +pace=5000 +tail=3000 +cases=build/eco-src/tests/cases",
      "+test=config +then=limits +cases=build/eco-src/tests/cases",
      "+test=backpressure +channel_gaps=25 +bm_stalls=40 +seed=7 +cases=build/eco-src/tests/cases",
      "+test=malformed +cases=build/eco-src/tests/cases",
      "+test=reset_page +verilator+rand+reset+2 +cases=build/eco-src/tests/cases",
      "+test=reset_drain +verilator+rand+reset+2 +cases=build/eco-src/tests/cases",
      "+test=status +cases=build/eco-src/tests/cases",
      "+test=thresholds +cases=build/eco-src/tests/cases",
      "+test=dropped +then=sequence +verilator+rand+reset+2 +cases=build/eco-src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco-src/model/ldpc_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
