.. ----------------------------------------------------------------------------
.. 016_return_queue.rst: return queue without ready on its gate enables
.. ----------------------------------------------------------------------------

=================================================
Run 16: return queue without ready on its gates
=================================================

1 Cause
-------

``host_rd_ready`` arrives 490 ps after the clock and leaves 316 ps at 833
ps. In release 1.2 it reached every entry clock gate of the return queue
through ``output_free``, ``beat_direct``, ``enqueue`` and the entry's write
enable, and the nine output-register gates through the output load. A clock
gate's enable sees the clock ahead of the flops behind it, by the leaf tree
below the gate, so these were the worst paths of run 15 (-153.4 ps before
repair, -35.5 ps after it, -7.7 ps with SLVT) and of release 1.2's own
layout timed at 833 ps (-23.2 ps, 41 gate enables).

2 Change
--------

Commit 76f3708 replaces the output register and the four entries behind it
with five entries of one beat, the oldest of which drives ``host_rd_*``
through a five-way AND-OR select (specification, section 5.3). A beat is
written into the entry at the write pointer whenever an entry is free, so
each entry's gate enable is the beat's valid, the pointer bit and the
registered "not full". Ready moves only the pointers, the count, the nine
registered one-hot copies of the select, the waiting replay and the
admission and replay-list registers, all through D pins, with the next state
computed for both values of ready ahead of a last select. Admission, the
stall allowance and the replay timing are cycle for cycle those of release
1.2 (interface, section 4). The locked bench passed unchanged: 11 runs,
mutants 30 of 30 and 19 of 20, lines and branches 100%.

======================  ==============  ============
niort_return            Release 1.2     Run 16
======================  ==============  ============
Flops                   2,684           2,741
Flops behind gates      2,665           2,670
Clock gates             42              41
Block gating share      98.2% of 9,040  98.0% of 9,068 (synthesis)
======================  ==============  ============

The 57 added flops are the select copies (45) and the one-hot pointers. The
mutant that survived (``!host_rd_valid`` held at 0 in the check that lets a
replay be taken while ready is low) loses a replay sent to an idle port
while ready is low, which the locked bench never does. It is answered by the
replay bench of ``tests/bench`` (run 18).

3 Result
--------

At the clock tree stage, before repair, the ready paths now end at D pins
(-76.9 ps at a select copy), and after repair the tightest class is the new
output path from the select copies to ``host_rd_data`` (-12.4 ps), with the
locator at +4.6 ps and the ready class at +17.0 ps. No SLVT was left on the
routed design of this run: the 356 cells swapped at the tree stage were
resized back to LVT by the repair on global routes, which uses LVT alone
(specification, section 10).

Sign-off of the routed layout, ``--only slack`` and ``--only clocks``:

====================================  ===========  ===========
Figure                                Run 15 plan  Run 16
====================================  ===========  ===========
Setup, SS, func (sign-off)            --           +44.3 ps
Hold, FF (sign-off)                   --           +3.9 ps
Hold, SS (sign-off)                   --           +18.2 ps
Worst setup path                      --           host_rd_ready to replay_list[15]
Gate enables that ready reaches        41           0
====================================  ===========  ===========

The endpoint report of the final layout of run 18 lists all 132 endpoints
that ready reaches, every one a D pin.
