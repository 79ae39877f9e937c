Runs
====

Every run that decided something, in order. Slack is setup at SS in
functional mode after global placement, with scan flops, clock gates, 5%
derates (10% on the SRAMs), 30 ps uncertainty and placement parasitics; the
clocks are ideal, so hold is before any tree or repair. Nothing has been routed
yet, so overflow and DRC counts do not exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - slice
     - a817efc
     - global placement
     - +32.0
     - 0
     - -5.1
     - not routed
     - not routed
     - 4,207 at synthesis
     - `S1 <s1_slice_first_place.rst>`_
   * - T1
     - top
     - a817efc
     - global placement
     - -313.0
     - -607,625
     - +11.5
     - not routed
     - not routed
     - 31,100 at synthesis
     - `T1 <t1_top_first_place.rst>`_
   * - S2
     - slice
     - 2716616
     - global placement
     - +163.3
     - 0
     - +9.4
     - not routed
     - not routed
     - 4,501 at synthesis
     - `S2 <s2_slice_rework.rst>`_
   * - T2
     - top
     - 2716616
     - global placement
     - -215.8
     - -168,165
     - +11.8
     - not routed
     - not routed
     - 53,106 cells at synthesis
     - `T2 <t2_top_skid.rst>`_
   * - T3
     - top
     - 461e985
     - global placement
     - -38.8
     - -38.8
     - +11.6
     - not routed
     - not routed
     - as T2
     - `T3 <t3_top_flush_clear.rst>`_
