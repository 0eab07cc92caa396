.. ----------------------------------------------------------------------------
.. README.rst: run table of the Niort-ECC block
.. ----------------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. The table
below lists them in order. Setup figures are at the SS corner (0.63 V, 100 C)
with 5% derates and 27 ps of setup uncertainty; hold is at the corner named
in the record. Figures before the clock tree use ideal clocks.

=====  =========================================  ============  =======  =======  ========  ========  =====  ============================
Run    Record                                     Stage         WNS ps   TNS ps   Hold ps   Overflow  DRC    Cells / area
=====  =========================================  ============  =======  =======  ========  ========  =====  ============================
1      ``001_first_synthesis.rst``                synthesis     +3 est   --       --        --        --     33,508 / 7,456 um2
2      ``002_first_placement.rst``                placement     0        0        -7.7      --        --     41,352 / 8,680 um2
3      ``003_port_buffers_and_clock_tree.rst``    clock tree    +16.8    0        +5.7 FF   --        --     -- / 9,323 um2
4      ``004_sram_pin_access.rst``                route         +25.7    0        +7.1 FF   0         0      -- / 63%
5      ``005_first_signoff.rst``                  sign-off      +30.7    0        +1.8 FF   0         169    36,183 / 6,926 um2
6      ``006_second_signoff.rst``                 sign-off      +21.0    0        +5.1 FF   0         0      36,183 / 6,927 um2
7      ``007_signoff_pass.rst``                   sign-off      +22.0    0        +2.7 FF   0         0      45,809 / 6,924 um2
8      ``008_clean_rebuild.rst``                  sign-off      +22.0    0        +2.7 FF   0         0      45,809 / 6,924 um2
9      ``009_outline_closure.rst``                sign-off      +22.0    0        +2.7 FF   0         0      45,809 / 6,924 um2
10     ``010_release.rst``                        release       +22.0    0        +2.7 FF   0         0      45,809 / 6,924 um2
11     ``011_hold_recovery.rst``                  sign-off      +34.2    0        +3.6 FF   0         0      43,114 / 6,780 um2
12     ``012_release.rst``                        release       +34.2    0        +3.6 FF   0         0      43,114 / 6,780 um2
13     ``013_saturation_eco.rst``                 ECO           +34.2    0        +3.5 FF   0         0      43,114 / 6,780 um2
14     ``013_saturation_eco.rst``, section 11     release       +34.2    0        +3.5 FF   0         0      43,114 / 6,780 um2
15     ``015_placement_833.rst``                  clock tree    -35.5    -628.5   --        --        --     -- / 9,197 um2
16     ``016_return_queue.rst``                   sign-off      +44.3    0        +3.9 FF   0         --     --
17     ``017_lookup_retiming.rst``                sign-off      +29.5    0        +3.5 FF   0         --     --
18     ``018_signoff_833.rst``                    sign-off      +27.3    0        +5.8 FF   0         0      42,563 / 6,867 um2
19     ``018_signoff_833.rst``, section 7         release       +27.3    0        +5.8 FF   0         0      42,563 / 6,867 um2
20     ``020_column_floorplan.rst``               placement     -7.6     --       --        --        --     -- / 56.1% at floorplan
21     ``021_column_signoff.rst``                 sign-off      +31.2    0        +2.4 FF   0         0      42,069 / 6,856 um2
22     ``021_column_signoff.rst``, section 7      release       +31.2    0        +2.4 FF   0         0      42,069 / 6,856 um2
23     ``023_register_file_floorplan.rst``        sign-off      +22.7    0        +0.6 FF   0         0      -- / 52.0% at floorplan
24     ``024_collision_bench.rst``                RTL           --       --       --        --        --     --
25     ``025_register_file_signoff.rst``          sign-off      +20.4    0        +7.8 FF   0         0      41,570 / 6,770 um2
26     ``025_register_file_signoff.rst``, sec. 7  release       +20.4    0        +7.8 FF   0         0      41,570 / 6,770 um2
27     ``027_inject_eco.rst``                     ECO           +28.4    0        +3.4 FF   0         0      43,696 / 7,029 um2
28     ``027_inject_eco.rst``, section 10         release       +28.4    0        +3.4 FF   0         0      43,696 / 7,029 um2
29     ``029_grade_feasibility.rst``              timing        -35.6    --       +3.4 FF   --        --     release 1.6 at 769 ps
30     ``029_grade_feasibility.rst``, section 2   global route  -11.1    --       --        --        --     release 1.6's RTL at 769 ps
31     ``031_grade_signoff.rst``                  sign-off      +21.2    0        +6.0 FF   0         0      44,016 / 7,121 um2
32     ``031_grade_signoff.rst``, section 6       release       +21.2    0        +6.0 FF   0         0      44,016 / 7,121 um2
33     ``033_power_breakdown.rst``                power         +21.2    0        +6.0 FF   0         0      44,016 / 7,121 um2
34     ``034_power_signoff.rst``                  sign-off      +28.7    0        +3.9 FF   0         0      43,006 / 7,132 um2
35     ``034_power_signoff.rst``, section 8       release       +28.7    0        +3.9 FF   0         0      43,006 / 7,132 um2
36     ``036_return_mend.rst``                    sign-off      +21.2    0        +3.7 FF   0         0      43,325 / 7,190 um2
37     ``036_return_mend.rst``, section 5         release       +21.2    0        +3.7 FF   0         0      43,325 / 7,190 um2
=====  =========================================  ============  =======  =======  ========  ========  =====  ============================

Cells in runs 5 to 7 are the sign-off command's logic cells (buffers and
ties aside) with the cell area it reports, and run 7 adds every placed cell.
The RTL is frozen as it stands at commit 45c3a8e, the commit of run 7 (its
last RTL change is 6c494cb). From run 9 on, the die and core outline are
fixed settings of the floorplan stage. Run 10 is release 1.0 (commit
65b3170). Run 11 takes the hold repair's area and power back and adds spare
cells, from the same RTL and outline, and run 12 is release 1.1. Run 13 is
the saturation flag of release 1.2 as a metal-only ECO on the layout of
release 1.1, signed off with its own configuration, and run 14 is release
1.2. The frozen RTL stays as it is; the ECO's RTL and bench changes are the
patches of release 1.2's commit. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded here. From run 15 on the
clocks are 833 and 1,666 ps (the 1.2 GHz grade of release 1.3), with release
1.2's function in the RTL. Run 15 times release 1.2's RTL after the clock
tree at 833 ps, with placement parasitics; runs 16 and 17 are sign-off's
slack and clocks checks on routed layouts in the working build; run 18 is
the whole sign-off from a clean clone, and run 19 is release 1.3. Runs 20
to 22 are the column derivative of release 1.4 (``VARIANT=col``): release
1.3's RTL and clocks on a 1:2 outline with the PHY on the west edge. Run 20
is its floorplan trial and placement in the working build, run 21 its whole
sign-off from a clean clone, and run 22 release 1.4. Runs 23 to 26 are the
register-file derivative of release 1.5 (``VARIANT=rf128``): release 1.3's
function and clocks with the alignment buffer in five 128-word register
files on a 2:1 outline 11% smaller. Run 23
is its floorplan trial, placement and fixes in the working build (its row
gives the second trial layout's sign-off), run 24 the collision bench on its
RTL and release 1.3's, run 25 its whole sign-off from a clean clone, and run
26 release 1.5. Run 27 is release 1.6, write-path error injection as an ECO
in all layers on release 1.3's routed layout (``VARIANT=inject``), signed
off from a clean clone with its own configuration; its record lists the
working build's trials. Run 28 is release 1.6. Runs 29 and 30 are the 1.3 GHz grade's feasibility
(release 1.6's layout timed at 769 ps) and its placed trial, with the
grade's first layout in section 3 of the same record. Run 31 is the grade's
whole sign-off from a clean clone, with the fixes after the first layout,
and run 32 release 1.7. Run 33 breaks release 1.7's power down on its
final layout, run 34 is the grade's power recovery signed off from a clean
clone, with the working build's ideas by stage in section 1 of its record,
and run 35 release 1.8. Run 36 builds and signs off all five layouts
again with the replay send rule and the SRAM check derates (releases 1.3.1
to 1.8.1) in the working build, and run 37 is their release run in a
clean clone; their rows give the part's setup and cell figures and the
worst hold of the five layouts.
