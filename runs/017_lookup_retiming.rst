.. ----------------------------------------------------------------------------
.. 017_lookup_retiming.rst: tag table lookup a cycle early, taken back
.. ----------------------------------------------------------------------------

===============================================
Run 17: tag table lookup a cycle early (back)
===============================================

1 Cause and change
------------------

The SRAM input class of run 15 (-23.9 ps into SRAM 2's write data and -14.5
ps into SRAM 1's write gate after the tree stage's repair) runs from the
ingress tag through the 64-way lookup of the tag table. Commit 900bed9 took
that lookup a cycle early: seven registers load the table's next state,
selected by the PHY read tag at the port, and the write-data select became
a register of its own. Every use of the lookup is qualified by a placed
half, which comes only from an ingress register loaded from the port at the
last edge, so the registers equal the old lookup wherever it is read. The
bench passed unchanged, with mutants 30 of 30 and 20 of 20.

2 Result
--------

The run built the layout of run 16 with the change (merge 5c17f8f) and ran
sign-off ``--only slack``, and ``scripts/worst_paths.tcl`` on sign-off's own
SS extraction of both layouts.

==========================================  ===========  ===========
Figure (SS)                                 Run 16       Run 17
==========================================  ===========  ===========
Setup, func, sign-off                       +44.3 ps     +29.5 ps
Worst SRAM write setup, group 0             +83.3 ps     +171.7 ps
Worst SRAM write setup, group 1             +180.3 ps    +186.4 ps
Worst path                                  host_rd_ready to replay list   phy_a_rd_tag[3] to write_select_b
==========================================  ===========  ===========

The SRAM inputs gained 88 ps, but did not bind on the routed layout of run
16 either. The new path from the PHY tag (400 ps of budget) through the
64-way select to registers that the tree clocks 37 ps before the mean became
the block's worst, 14.8 ps below run 16's. Commit 6aa7133 takes the change
back; the lookup stays in the ingress cycle, and the SRAM inputs are left
with the lead of section 12.4 of the specification.
