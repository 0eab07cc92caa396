# ----------------------------------------------------------------------------
# guides.tcl: placement regions of the register-file derivative
# ----------------------------------------------------------------------------

source flow/guides_lib.tcl

# The encoder in the strip west of the keep-out: the write path runs there
# from the host write pins at the north edge's west end to the PHY write
# pins at the south edge's west end, and no read path cell lies in it. The
# fence stops 5.4 um short of both edges, so that the port buffers and their
# hold cells, which join no region, sit at their pins: over the whole
# height it pushed the PHY write output buffers up to 14 um east of the
# fence, and a write data output missed by 11.5 ps at global route.
set edge_band [expr {round(5.4 * $dbu)}]
fence write {encoder} [list [list [$core xMin] [expr {[$core yMin] + $edge_band}] $keep_left \
                                  [expr {[$core yMax] - $edge_band}]]]
