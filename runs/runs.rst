Runs
====

Every flow run that decided something, newest last. Timing is at the slow corner for setup and the
fast corner for hold, with 5% derates (10% on the SRAMs), the specification's uncertainty and ideal
clocks before the clock tree. Overflow is the global placer's routability estimate until global
routing is run. Records of each run are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 10 12 8 14 8

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - DRC
     - overflow
     - cells, area (um2)
   * - slice_synthesis
     - wfb_slice
     - synthesis, depths 2, 4, 8
     -
     -
     -
     -
     -
     - 11,415 / 12,904 / 14,470; 4,833 / 5,073 / 5,498
   * - slice_place, depth 4
     - wfb_slice
     - global placement
     - -0.6
     - -0.8
     - -0.2
     - not run
     - not recorded
     - 14,368; 5,697
   * - slice_place, depth 8
     - wfb_slice
     - global placement
     - -0.1
     - -0.1
     - -5.7
     - not run
     - 18.7% of tiles
     - 15,742; 6,199
   * - top_place, first
     - wfb_top
     - global placement
     - -1,576.0 (constraint fault), core clock -2.7
     - -68,536.6
     - -3.6
     - not run
     - not recorded
     - 34,544; 54,736 with the slices
   * - top_place, second
     - wfb_top
     - global placement
     - +9.8
     - 0.0
     - -1.0
     - not run
     - 40.7% of tiles
     - 33,203; 54,613 with the slices
