{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/bit_store.sv",
    "rtl/ch_ingress.sv",
    "rtl/decoder_config.sv",
    "rtl/load_unit.sv",
    "rtl/slot_control.sv",
    "rtl/code_table.sv",
    "rtl/circulant_rotator.sv",
    "rtl/check_array.sv",
    "rtl/flip_unit.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/decode_core.sv",
    "rtl/drain_unit.sv",
    "rtl/bm_egress.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": ["sim/fakeram7_64x256.sv", "sim/asap7_icg.sv", "tb/ldpc_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +interval_from=3 +max_interval=864",
      "+test=passlimit4 +max_interval=864 +interval_from=3 +interval_to=8",
      "+test=partial +pace=1728",
      "+test=idle +pace_first=3000 +pace=5000 +tail=3000",
      "+test=config +then=limits",
      "+test=backpressure +channel_gaps=25 +bm_stalls=40 +seed=7",
      "+test=malformed",
      "+test=reset_page +verilator+rand+reset+2",
      "+test=reset_drain +verilator+rand+reset+2",
      "+test=status",
      "+test=thresholds",
      "+test=sequence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
