# ----------------------------------------------------------------------------
# niort_ecc_inject.toml: sign-off of release 1.6, write-path error injection
# as an all-layer ECO on release 1.3.1's routed layout
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml", "signoff/niort_ecc.g1200.toml"]

# The RTL and bench of release 1.3.1 with the patches of eco/ applied
design = "eco/design.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# The layout is the routed ECO. Before routing, -D layout=PATCHED_DEF proves
# the patched layout's netlist with the equivalence checks alone.
[vars]
layout = "build/niort_ecc_inject/final/niort_ecc.def"

# The ECO netlist is release 1.3.1's synthesized netlist with the netlist
# patch, so that equiv compares like structures; rtl compares the final
# netlist with the patched RTL.
[files]
synth = "build/niort_ecc_inject/synth/niort_ecc.v"
def   = "$layout"
gds   = "build/niort_ecc_inject/final/niort_ecc.gds"

# ----------------------------------------------------------------------------
# Replay bench
# ----------------------------------------------------------------------------

# The replay bench of niort_ecc.replay.toml, from the patched copy, whose
# register-reset test reads the new ID
[[extra_bench]]
top       = "niort_replay_tb"
files     = [
             "build/niort_ecc_inject/src/tb/niort_codec_tb_pkg.sv",
             "build/niort_ecc_inject/src/tests/bench/niort_replay_tb_pkg.sv",
             "build/niort_ecc_inject/src/tests/bench/niort_replay_tb.sv"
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

# ----------------------------------------------------------------------------
# Change on release 1.3.1's layout
# ----------------------------------------------------------------------------

# Release 1.3's ports, pins and outline stay, and no cell of it moves or
# goes. The fill that the ECO takes out around its new cells and puts back
# is named by its prefix.
[frozen]
start  = "build/niort_ecc/final/niort_ecc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# Worst setup (SS, func) and worst hold (FF and SS, both modes)
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.0027
