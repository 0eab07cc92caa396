.. ----------------------------------------------------------------------------
.. 024_collision_bench.rst: collision bench of the rf128 derivative
.. ----------------------------------------------------------------------------

==============================================================
Run 24: collision bench of the register-file derivative
==============================================================

1 Run
-----

The collision bench (``tests/bench/niort_collision_tb.sv`` and its package,
which extends the replay bench's) was written from the interface document,
section 3.6, and not from the buffer's RTL. It models the rules of sections
3.2, 3.3 and 3.6 for both designs, runs each case on the block's ports,
and checks every response against the rules of the design it runs on,
with STATUS, PROTOCOL_COUNT and UNCORRECTABLE_COUNT read over AXI4-Lite
after each case. ``make collision`` (``scripts/collision_compare.sh``)
runs every test on the derivative's RTL (``design_rf128.json``) and on
release 1.3's (``design.json``), each with its own macro model, and
release 1.3's once more against the derivative's rules. Each line prints a
``RESPONSE`` line, and the script lists every line whose response differs
between the two designs with the row of section 3.6 that explains it. Run
in the simulator and in Verilator, which sign-off uses for extra benches,
with the same results; the whole comparison takes about 9 s.

2 Tests and results
-------------------

The tests below ran on the working tree at commit 421c2e3.

===============  ===========================================  ==========  ==========  ==========  =======
Test             Cases                                        Derivative  Release     Release,    Lines
                                                                          1.3         derivative  that
                                                                                      rules       differ
===============  ===========================================  ==========  ==========  ==========  =======
overlap          first-arriving halves one cycle apart on     PASS        PASS        FAIL        20
                 the two channels, both orders; each half
                 good, broken by "not valid" or by another
                 tag; partners in either order; chains
lost_half        the lost half of section 3.5 and the third   PASS        PASS        FAIL        6
                 and fourth framing rows beside an overlap
failed_stored    a stored half that failed, alone, next to    PASS        PASS        PASS        0
                 completions, and one that breaks as its
                 partner starts
completions      two and three completions on consecutive     PASS        PASS        FAIL        12
                 cycles, both orders, the first line good,
                 its second cycle lost or with another tag;
                 same-channel restarts next to completions
chains           five and six completions a cycle apart; a    PASS        PASS        FAIL        24
                 line one cycle after row 1's U; T's and U's
                 later halves in one cycle
resets           core resets of 1 to 3 cycles at skews 0 to   PASS        PASS        FAIL        30
                 3 among overlapping halves, then new
                 traffic
random, seed 1   in-order lockstep traffic, skew of either    PASS        PASS        PASS        0
                 sign, gaps, short stalls
random, seed 2   as seed 1                                    PASS        PASS        PASS        0
===============  ===========================================  ==========  ==========  ==========  =======

Every one of the 92 lines that differ meets a row of section 3.6 listed for
its test, and release 1.3's RTL judged by the derivative's rules fails on
exactly those lines. Random in-order traffic gives the same response for
every line on both designs. The lines by row:

====  =========================================================  ========================  =====
Row   Case                                                       Derivative / release 1.3  Lines
====  =========================================================  ========================  =====
1     U's first-arriving half starts as the other channel's      replay / decoded or       59
      stored half is in its second cycle (overlap, lost_half,    poisoned
      resets and chains), both channel orders, T good or broken
2     a later half starts as the other channel's broken line     replay / decoded          12
      reads group 1 (completions, chains)
3     the third line on the first line's channel                 decoded / replay          8
4     lines completing next to one of rows 1 to 3 (chains)       replay / decoded 6,       13
                                                                 decoded / replay 7
====  =========================================================  ========================  =====

3 What the bench found
----------------------

- Written against a first text of section 3.6, the bench found the
  derivative refusing U's write when T's stored half broke in its second
  cycle, and replaying the later half that starts as the other channel's
  later half breaks. Both follow from deciding the ports from registers
  (run 23, section 2), which the text then said; the bench follows it.
- Section 3.6 first said that no other response differs. Lines that
  complete next to a row's line can differ through section 3.3, and ORDER
  can differ where the responses do not (row 1 with U's later half broken:
  both designs replay U, the derivative has counted ORDER). The text now
  gives both; the first case is in the test ``chains``, the second is not
  in the bench, which holds each case to equal counts where the responses
  are equal.
- The replay bench's expected STATUS started unknown, so its six runs
  failed in the four-state simulator while they passed in sign-off's
  two-state one; it now starts at 0.

4 Mutants and the read priority
-------------------------------

Sign-off's mutation run on the derivative left one mutant in its buffer
alive with the locked and replay benches: ``blocked[1]`` stuck at 0 in
``set_failed``, a B half refused by the write port not marked failed, so
its line decodes from an entry never written. The locked bench keeps the
tag order and never refuses a write. With the collision bench as an extra
bench of the derivative's configuration, sign-off caught 30 of 30 and 20 of
20, that one by ``test=lost_half`` (its symmetric ``blocked[0]`` fails
overlap, lost_half, chains and resets as well).

``tests/faults/rf128_read_priority.patch`` swaps the read priority (the new
line's group 0 read wins over group 1 of the line before). On a patched copy
the collision bench fails failed_stored, completions and chains, and the
locked bench fails ``test=protocol`` (tag 14 poisoned), so CI's step
``fault-read-priority`` passes only while the benches fail on it.
