.. ----------------------------------------------------------------------------
.. 023_register_file_floorplan.rst: floorplan trial of the rf128 derivative
.. ----------------------------------------------------------------------------

========================================================
Run 23: floorplan trial of the register-file derivative
========================================================

1 Run
-----

The register-file derivative (``VARIANT=rf128``) was built in the working
tree at eight threads, the trials at four in folders of their own under
``build/``, from synthesis of ``design_rf128.json`` to placement, and then
to the final layout and sign-off as each fix below came in. The trials
judged the outline, the macro row, the regions, the spare grid and the
power grid at placement; three routed layouts went through the whole
sign-off (``signoff run signoff/niort_ecc_rf128.toml`` without
``--record``), and section 8 gives what each one found.

2 Synthesis
-----------

The derivative's RTL synthesizes to 35,478 cells (release 1.3: 35,716),
5,387.6 um2 of cells and 1,404.5 um2 of macros. Its worst path by the
synthesis estimate is -58.8 ps into the register files' write address
(release 1.3's worst: -38.0 ps, in the locator), through the tag lookup and
the write data select of 168 loads, which the layout buffers.

A first version of the buffer read group 1 only for a line decoded in that
cycle, which would have given every read port conflict release 1.3's
outcome. It put the second cycle's framing check ahead of the read address
and enable: -186.3 ps into the read address and -197.2 ps into the write
address by the same estimate. The port decisions are made from registers
alone since (interface document, section 3.6), and the estimate came to
-58.8 ps.

3 Outline and keep-out
----------------------

From release 1.3's synthesized cells (5,473.3 um2) and the five macros
(1,404.5 um2) at 52% and 2:1 on the site and row grid: core 162.648 x
81.270 um (3,012 sites by 301 rows), die 166.968 x 85.590 um
(14,290.8 um2, 11.2% below release 1.3's 16,097.7 um2). The floorplan stage
reads 51.6% on the derivative's own cells (5,416.2 um2), the floorplan
check 52.1% with the taps. The keep-out is release 1.3's box, 641 sites by
128 rows: x 39.096 to 73.710 um, y 25.380 to 59.940 um on the die, 9.0% of
the core; east of it 91.1 um remain.

4 Macro row and bands
---------------------

The plan's first arrangement held: one row east of the box and within its
height, in bit order from west to east, each macro unmirrored with its pins
on M4 facing west into its own channel (slot 17.788 um, 7.268 um between
the halos, y 25.920 to 59.520 um).

=======================================  ======================  ======================
Band                                     Release 1.3             Derivative
=======================================  ======================  ======================
PHY ingress, pins to the SRAMs           11.32 um                23.22 um
Return queue, SRAMs to the host pins     11.44 um                23.37 um
Write path strip west of the box         40.39 um, with the      36.94 um, the encoder
                                         register file           alone
Pin channel of a pair or a macro         6.0 um                  7.27 um
=======================================  ======================  ======================

52% kept every band, so the outline did not grow, and it was frozen with
a goal of 14,291 um2 on ``die_area_um2``.

5 Regions and the data flow
---------------------------

All at placement, with the power grid of section 7 as each line states.

=================================================  ==========================  ===================
Trial                                              Placed worst slack, SS      Drop estimate
                                                                               VDD / VSS
=================================================  ==========================  ===================
No region (release 1.3's grid)                     0, worst path +28.1 ps      3.39% / 3.02%
                                                   (host_wr_ready)
Encoder fenced in the west strip                   0                           3.27% / 2.49%
As above, syndrome trees and locator fenced        -13.7 ps (TNS -118.2 ps)    4.89% / 4.63%
north of the row
=================================================  ==========================  ===================

Without a region the placer spread the encoder into the north band and put
locator clusters into the strip. The north fence, the data flow's order
past the macros, draws the align register's 640 bits through the pin
channels and loses 13.7 ps. The derivative keeps the encoder fence alone:
ingress, align register, syndrome trees and locator in the south band,
correction between the macros and the return queue in the north band, each
unit beside the units that feed it and that it feeds (specification,
section 16.6).

6 Class table at the clock tree stage
-------------------------------------

At the clock tree stage of the final layout's build (placement parasitics,
``scripts/setup_classes.tcl``), beside release 1.3's of run 20:

========  ==========  ==============================  ==================  ==================  ===================
Clock     Unit        Class                           Release 1.3,        Derivative,         Derivative,
                                                      before repair       before repair       after repair
========  ==========  ==============================  ==================  ==================  ===================
clk       port        register to output port         118, -81.0 ps       93, -37.4 ps        81 below 20 ps,
                                                                                              worst +2.9 ps
clk       u_locate    syndrome to locator tables      48, -72.7 ps        none                none below 20 ps
clk       u_return    input port to register          83, -40.5 ps        none                39 below 20 ps,
                                                                                              worst +8.9 ps
clk       u_align     SRAM clock gate enable          3, -18.4 ps         none                none below 20 ps
reg_clk   all         register clock                  none                none                none below 20 ps
========  ==========  ==============================  ==================  ==================  ===================

The failing output paths before repair start at encoder output registers
and end at scan outputs, which shift mode times. The first build of the
layout (7 by 4 spare grid) had 49 of them, worst -65.7 ps, and nothing
else. Every class was within 5% of the period after the repair, so the runs
went on to routing.

7 Fixes, before and after
-------------------------

=============================  =========================================  =========================================
Fix                            Before                                     After
=============================  =========================================  =========================================
Cuts blocked over the macro    1,612 routing violations left (918 M4      0 after detailed routing
pin column (V3, V4)            spacing, 390 M4 shorts, 255 M4 end of
                               line), all at the macro pins, whose M4
                               supply stripes start 24 nm away
Spare grid 8 by 4, two points  7 by 4: a pin channel 20.9 um from a set;  34 sets, 543 cells, 1.34% of the final
in the box left out            8 by 4 complete: 1.47% of the logic        logic cells, every point within 19.4 um
                               cells; 8 by 3 and 9 by 3: 23.8 and
                               24.0 um; all four box points out: 26.1 um
Scan reorder keeps a shared    equiv, rtl and gate-level sign-off failed  equiv 6 of 6, rtl 7 of 7, gatesim 22 of
chain-end buffer               (14 encoder registers fed from another     22; release 1.3's and 1.4's final DEFs
                               register after the clock tree stage)       unchanged
M8 straps at 5.4 um            sign-off drop 2.21% VDD, 1.74% VSS;        estimate 1.98% and 1.91% on the final
                               estimate 3.25% and 2.48%                   placement (section 8)
Encoder fence 5.4 um short of  PHY write output buffers up to 14 um       +10.0 ps at global route
the south and north edges      from their pins; -11.5 ps at global route
Post-route hold floor 9 ps     sign-off hold +0.6 ps at FF with 7 ps      section 8
=============================  =========================================  =========================================

The scan reorder walked from each scan output back through every buffer to
the chain's last flop and moved the first buffer's input to the new chain
end. On this layout that buffer also fed encoder logic, so 14 encoder
output registers took another register's output from the clock tree stage
on. The placed netlist, which CI proves, was equal; sign-off's equiv found
the clock tree stage's netlist unequal, and the workload failed at the PHY
write data in gate-level simulation. The walk now stops at a net with other
loads.

The hold floor follows this layout's gap (``make report-hold-gap
VARIANT=rf128``): over the 1,694 endpoints within -5 to 15 ps of zero at FF,
the routed extraction read hold up to 5.2 ps above sign-off (release 1.3:
2.9 ps; its floor assumes 3.3 ps), and sign-off kept +0.6 ps with the 7 ps
floor. 2.7 + 5.2 + 1 ps gives 9 ps.

8 Sign-off of the trial layouts
-------------------------------

=====================================  ==========  =========  ==================  ==========================
Layout                                 Setup SS    Hold FF    Drop VDD / VSS      Verdict
=====================================  ==========  =========  ==================  ==========================
7 by 4 spares, release 1.3's grid      --          --         --                  equiv, rtl, gatesim, power,
                                                                                  ir failed (scan reorder)
8 by 4 spares, scan reorder fixed      +22.7 ps    +0.6 ps    2.21% / 1.74%       drop goal failed (2.21%)
Final settings (section 7)             +20.4 ps    +7.8 ps    1.16% / 1.28%       pass (run 25, same DEF)
=====================================  ==========  =========  ==================  ==========================

Every other check passed on the second layout, the locked bench's
gate-level runs on both netlists among them (the collision bench was not
yet in the derivative's configuration).
