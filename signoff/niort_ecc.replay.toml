# ----------------------------------------------------------------------------
# niort_ecc.replay.toml: the replay bench, for the layouts of the frozen RTL
# ----------------------------------------------------------------------------

# A second testbench of the read-return port, written from the interface
# document: replays offered and held while host_rd_ready is low, many replays
# under irregular ready, stalls at full load and the overflow they cause, an
# overflowed line's replay sent in the gaps of a slower stream, and core and
# register resets around pending replays.
[[extra_bench]]
top       = "niort_replay_tb"
files     = [
             "tb/niort_codec_tb_pkg.sv",
             "tests/bench/niort_replay_tb_pkg.sv",
             "tests/bench/niort_replay_tb.sv"
]
plusargs  = [
             "+test=idle_replay",
             "+test=replay_storm +seed=1",
             "+test=replay_storm +seed=2",
             "+test=stall_mix",
             "+test=overflow",
             "+test=replay_reset",
             "+test=slow_stream"
]
timescale = "1ns/1ps"

