# ----------------------------------------------------------------------------
# guides.tcl: placement regions of the register-file derivative
# ----------------------------------------------------------------------------

source flow/guides_lib.tcl

# The encoder in the strip west of the keep-out, over the core's height:
# the write path runs there from the host write pins at the north edge's
# west end to the PHY write pins at the south edge's west end, and no read
# path cell lies in it.
fence write {encoder} [list [list [$core xMin] [$core yMin] $keep_left [$core yMax]]]
