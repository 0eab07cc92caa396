# ----------------------------------------------------------------------------
# guides.tcl: placement regions of the column derivative
# ----------------------------------------------------------------------------

source flow/guides_lib.tcl

# The encoder in the band south of the keep-out, across the core's width:
# the write path runs there from the host pins on the east edge to the PHY
# pins on the west edge, and no read path cell lies in it. Without the
# fence, 694 um2 of the read path (correction, locator, return, syndrome)
# took the band's free rows. With it, routed sign-off read 3.6 ps less setup
# slack and a lower drop on VDD (1.16% against 1.49%). Fences that also held
# the locator, or the syndrome and the locator, between the SRAM columns
# cost 7 to 40 ps of placed slack and 8 to 14% of wire, and did not bring
# the locator nearer to the syndrome and correction logic (runs/020).
fence write {encoder} [list [list [$core xMin] [$core yMin] [$core xMax] $keep_bottom]]
