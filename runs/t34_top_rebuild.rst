T34: the top laid out again for the STATUS repair
=================================================

The APB register block changed after T33 (design review, P7): the APB
side's synchronizers of the status bits and of the core's acknowledge take
no reset, so ``STATUS`` shows the core from the first access after an APB
reset alone. The top is therefore laid out again from synthesis, at
6b3da0a, with the mends of T33's three sign-off misses
(``runs/s18_t33_rebuild.rst``):

- Each slice's enable and reset registers hang on the slice's clock leaf
  (``CLOCK_BRANCHES``, 6b3da0a) rather than on the center branch.
- The ECO stage puts a BUFx12f halfway on every net of at most 32 loads
  over 300 ps of slew on its extracted wire, and repairs setup to 40 ps
  and hold to 4 ps (``ECO_REPEAT``, ``ECO_SETUP_MARGIN``,
  ``ECO_HOLD_MARGIN``, f6640c2).

The slice is S18. Its ECO stage ran again, since the new step lives in the
shared ECO scripts, and gave the same ECO database, DEF, netlist, LEF and
Liberty views byte for byte (setup +24.4 ps, hold +2.1 ps, 0 violations,
1,346 s); only the GDS differs, by the write time in its header. S18's
sign-off therefore stands.

Progress
--------

All stages on 8 threads. Synthesis 128 s, floorplan 123 s, power grid
26 s, placement 759 s, tree 663 s, global route 3,094 s.

.. list-table::
   :header-rows: 1

   * - step
     - T33
     - T34
   * - interface gates and registers on the port buffers
     - not recorded
     - 129, with the slices' enable and reset registers
   * - copies of an H-tree buffer made by the tree builder
     - 1 (``clone_1_htree_center``, for ``slice_enable[0]``)
     - 0
   * - global route wire
     - 1,534,514 um, no overflow
     - 1,544,128 um, no overflow
   * - setup / hold on the global route, before repair
     - -57.7 ps / not read
     - -38.2 ps / -26.1 ps

The tree's repair found 1,201 setup endpoints and inserted 1,812 hold
buffers. The detailed route started at about 17:50 on 8 threads; the ECO
stage, the finishing stage, sign-off and the project checks have not run
on T34 when this was written.
