S8: slice without rows in the east inner macro's corner
=======================================================

S8 is S7 with the rows cut in the corner under the east group's inner macro,
10 um across the macro's west edge and 10 um deep, where S7 left all of its
75 router violations (commit 5f9a3b7). A placement blockage there first
failed detailed placement, because the tap step had put an endcap inside it.

Global route: no overflow (37.4% usage); slack on its parasitics -69.5 ps
setup and -21.0 ps hold before repair, +5.9 and +6.0 ps after. The tree's
hold repair inserted 1,597 buffers.

Detailed routing, twelve rounds in 52 minutes::

    violations by round   20,177  6,800  5,896  1,123  498  272  221  203  169  123  61  27  25
    left                  14 just east of the cut corner (x = 140 to 145 um, y = 20 to 25 um,
                          end-of-line and spacing on M2 to M4, two M2 shorts) and 11 at the
                          west group's inner macro (x = 30 to 40 um, y = 15 to 30 um, spacing
                          and three M4 shorts)

Against S7 the violations went from 75 to 25, and the east corner no longer
holds all of them; the rest sit at both groups' inner corners, where the
pins' channels open into the band.

Finishing report (SS, extracted, the flow's own): setup WNS -45.2 ps, TNS
-283.1 ps, 15 endpoints (the worst into the intake's tag registers and the
tile decompressor's write into a register file); no hold violation; 49 pins
over the 320 ps slew limit. Cell area 6,061 um2 with the macros, 53% of the
core. S8 did not go through ``signoff run``; S6 stays the slice's sign-off
record.
