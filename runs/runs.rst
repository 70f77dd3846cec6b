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
   * - slice_place, 148.5 um die
     - wfb_slice
     - global placement
     - not read
     - not read
     - not read
     - not run
     - 14.5% of tiles (estimate)
     - 6,287 um2, 50.3%
   * - slice_clock, first tree
     - wfb_slice
     - clock tree, repair stopped (RSZ-0060)
     - -80.4
     - -553.5
     - -40.1 after 4,221 buffers
     - not run
     -
     - +4.7% in hold buffers
   * - slice_route, first global route
     - wfb_slice
     - global route, failed
     - +3.5 at the tree
     - 0.0
     - met at the tree
     - not run
     - 3
     - 6,548 um2 before hold repair
   * - slice_route, second global route
     - wfb_slice
     - global route, failed
     - +5.0 at the tree
     - 0.0
     - met at the tree
     - not run
     - 27
     -
   * - slice_route, third global route
     - wfb_slice
     - global route
     - -181.8
     - not read
     - met
     - not run
     - 0
     -
   * - slice_route, fourth global route, then routed
     - wfb_slice
     - GDS
     - -13.0 at global route; -34.0 routed
     - -116.7; -1,214.5 routed
     - met; -8.3 routed (5 endpoints)
     - 0 after 7 iterations
     - 0
     - 6,720 um2, 54%; 19,613 cells, 15.5% SLVT

   * - top_route, first strip (scratch global route)
     - wfb_top
     - global route, three iterations
     - not read
     - not read
     - not read
     - not run
     - 46,267
     - 54,613 um2 with the slices
   * - top_route, second strip on the routed slice
     - wfb_top
     - detailed route, unfinished
     - +5.2 at the tree; +1.0 at global route
     - 0.0
     - +2.1 at global route
     - 36 router violations after six iterations
     - 0
     - 59,868 um2 with the slices, 76%
   * - slice_signoff, second build (spill budget, margins)
     - wfb_slice
     - routed, GDS, sign-off
     - -24.0 (fill feedthrough)
     - -248 (output paths), -25 (stores)
     - +0.6
     - 0
     - 0
     - 23,653 cells, 4,063 um2 of cells, 57.5%
   * - top_route, third strip
     - wfb_top
     - routed, GDS, sign-off
     - -102.9 at global route (stale reference pin); -93.6 at sign-off
     - -2,907 at sign-off
     - -53.7 at sign-off (FF)
     - 6 router violations, then 3 at sign-off's routing check
     - 0
     - 37,687 logic cells at the top, 116,139 in the strip
   * - top_clock, trials on the third strip's placement
     - wfb_top
     - clock tree stage only
     - not read
     - not read
     - not read
     - not run
     - not run
     - top registers 527.9 to 622.7 ps after leaf balancing (405.6 to 611.4 before)
   * - slice_signoff, third build (middle repeaters, threshold-swap ECO)
     - wfb_slice
     - routed, GDS, sign-off
     - -30.3 (fill feedthrough), -26.9 (one store input)
     - -153 (output paths), -27 (store)
     - +1.8 (ECO extraction)
     - 0
     - 0
     - 24,253 cells at global routing
   * - top_route, fourth strip (leaf balancing, M9 straps)
     - wfb_top
     - routed, GDS, sign-off
     - -36.5 at global route; -423.5 at sign-off (one input), -114.5 at the spine pins
     - -1,022 at sign-off
     - -32.8 at sign-off (SS)
     - 0 router violations after 13 iterations; routing check clean
     - 0
     - 37,817 logic cells at the top, 134,829 in the strip
   * - top_route, fifth strip (flow only: M3 clock estimate, balance again on the global route, delay cells for hold only)
     - wfb_top
     - global route; detailed routing stopped at 267 violations after two hours
     - -153.1 at global route, after hold repair on placement estimates
     - not read
     - -187.9 at global route
     - 267 router violations when stopped
     - 0
     - 39,189 cells in the legalizer's count after the global-route repair
   * - top_route, sixth strip (tree repeaters, hold after global routing on the route's clock, SRAM realignment, trunk trim by flavour)
     - wfb_top
     - routed, GDS, sign-off
     - -5.1 at global route; -14.1 at sign-off (2 endpoints)
     - -26.2 at sign-off
     - -58.4 at global route; -47.6 (SS, 153 endpoints) and -63.6 (FF) at sign-off
     - 0 router violations after 7 iterations
     - 0
     - 40,665 cells at the top
   * - slice_signoff, fourth build (four feedthrough buffers a bit, hold delay cells in the ECO)
     - wfb_slice
     - routed, GDS, sign-off stopped on net names that the netlist readers refuse
     - -0.0 on the ECO's extraction; +1.3 at sign-off with 1,632 feedthrough nets unannotated
     - not read
     - +2.3 at sign-off
     - 0 router violations after 6 iterations
     - 0
     - 24,745 cells, utilization 58.8%
   * - top_route, seventh strip (second balance, hold and slew repair after the last global route)
     - wfb_top
     - routed, GDS, sign-off
     - +0.6 at global route; -45.5 at sign-off (5 endpoints)
     - -80.8 at sign-off
     - -30.3 at global route; -37.9 (FF, 20 endpoints) at sign-off, met at SS
     - 0 router violations after 14 iterations
     - 0
     - 41,695 cells at the top
   * - slice_route, sixth build, first tries (weak input drivers; control pins short of slots)
     - wfb_slice
     - global route; pin placement
     - -30.9 at global route (fill feedthrough, 40 ps of driving-cell delay)
     - not read
     - -15.8 at global route
     - not run
     - 0
     - 5,375 placement buffers in 857 nets
   * - slice_route, sixth build (167.4 um outline, M5 straps every 2.7 um)
     - wfb_slice
     - routed, GDS, abstract, sign-off
     - -13.9 at global route; -29.0 finished (fill feedthrough)
     - -345.7 finished
     - +19.0 at global route; +12.9 finished
     - 0 router violations after 9 iterations (14,720 at the first)
     - 0
     - utilization 52.3%
   * - top_route, clock trim trials on the seventh strip's global route
     - wfb_top
     - global route (scratch sessions)
     - -141.2 on that model after the balance
     - not read
     - -29.3 on that model
     - not run
     - not read
     - top registers 711.7 to 753.5 ps after the trim
   * - top_route, post-route repair trials on the seventh strip and third slice build
     - wfb_top, wfb_slice
     - detailed route of the changed nets, stopped
     - -153.1 before repair (top)
     - not read
     - -38.3 before repair (top)
     - 3,089 (top) and 4,095 (slice) after the first pass
     - not read
     - 212 cells added and 221 resized (top)
   * - top_place and top_route, eighth strip (879.34 um strip, sixth slice build)
     - wfb_top
     - global route, failed (GRT-0116)
     - not read
     - not read
     - not read
     - not run
     - 139, all in the east end margin (tie wires)
     - 3,517 placement buffers in 1,573 nets
   * - top_place and top_route, ninth strip (rows in the end margins, soft blockages under the slices)
     - wfb_top
     - second global route, stopped
     - -54.9 at the first global route after setup repair; -121.7 after hold repair
     - not read
     - -173.5 on the clock nets' global route before hold repair
     - not run
     - 0 in the first global route; 2,571 in the second at its fifth iteration
     - top registers 803.7 to 901.9 ps on global-route parasitics after the trim; about 3,500 hold cells
   * - slice_route, seventh build (fill budget 250/190/20/510, three repeaters a bit, leaf balance)
     - wfb_slice
     - routed, GDS, abstract
     - +19.9 at global route; +6.0 finished
     - 0
     - +12.8 at global route; +2.2 finished
     - 0 router violations after 8 iterations (14,747 at the first)
     - 0
     - utilization 53.2%; registers 331.5 to 360.4 ps on placement
   * - top_place and top_route, tenth strip (seventh slice build, halfway clock repeaters, balance to the latest leaf)
     - wfb_top
     - second global route, not converged
     - -69.8 at the first global route after setup repair; -171.8 after hold repair
     - not read
     - -160.5 on the clock nets' global route before hold repair (4,936 endpoints)
     - not run
     - 0 in the first global route; 10,076 at the end of the second (copy with port chains only moved), 4,727 with lower adjustments, in tiles over ``u_slice2``
     - top registers 918.4 to 1013.7 ps on global-route parasitics after the trim; 4,187 hold cells
   * - top_place, eleventh strip (hard blockages in the south margins under the slices)
     - wfb_top
     - detailed placement, failed (DPL-0036)
     - not read
     - not read
     - not read
     - not run
     - 1105.3 (global placer, as the tenth strip)
     - 72 port and repair buffers under the slices without a legal site
   * - slice_route and slice_signoff, seventh build with the routed slew ECO
     - wfb_slice
     - routed, ECO routed again, GDS, sign-off ``SIGNOFF PASS``
     - +6.1 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0 router violations after the ECO's fifth iteration; drc passes
     - 0
     - 8 edits, 36 nets routed again; 0 slew pins; drop 0.337/0.300% at 36.1 mW
   * - top_place and top_route, twelfth strip (10 um spine columns, margins cleared before each legalization)
     - wfb_top
     - second global route, not converged (stopped)
     - -295.8 at the first global route after setup repair; -278.8 after hold repair
     - not read
     - -141.1 on the clock nets' global route before hold repair (4,405 endpoints); +6.2 after it
     - not run
     - 1478.8 (global placer); 0 in the first global route after the clock's non-default rule was dropped; 1,618 tiles at the second's 20th iteration, over the staging pair
     - top registers 1003.3 to 1022.3 ps on global-route parasitics after the trim, one leaf of two at 1081.3 ps; 4,029 hold cells
   * - top_route, thirteenth strip (tree stage without halfway repeaters and with -delay_buffer_derate 0, which left the builder's 30 delay buffers in; signed-off slice)
     - wfb_top
     - global-route stage, stopped (GRT-0116 in the flow's route after its slew repair)
     - -193.2 at the tree stage on placement estimates (fill spine bits into the outer slices)
     - not read
     - not read
     - not run
     - 0 in the first global route after 13 extra iterations; the balance rounds' routes overflowed
     - top registers 785.0 to 1146.2 ps after the trim (pads detoured over the slices)
   * - top_place and top_route, fourteenth strip (rows in the outer channels, slice crossings moved to corridors, repairs routed by their helpers)
     - wfb_top
     - global-route stage, stopped in the global route from the start after the first hold repair (not converging)
     - +8.2 placed (ideal clocks); -77.5 at the tree stage; -93.0 on the global route after setup repair; -187.8 after hold repair on the clock-net model
     - not read
     - -182.6 on the clock nets' global route before hold repair (4,401 endpoints); -25.2 after it
     - not run
     - 0 in the first global route after 14 extra iterations (793,881 um); 1,013 tiles at the third route's 15th iteration, over the staging pair
     - top registers 935.6 to 1001.8 ps after the balance's trim, 882.7 to 1025.2 ps after two global routes from the start; 4,198 hold cells
   * - top_clock, fifteenth strip's tree stage (-no_insertion_delay, registers beside clock gates on leaves of their own), on the fourteenth strip's placement
     - wfb_top
     - tree stage
     - not read
     - not read
     - 1,438 endpoints miss hold on placement estimates with the M3 clock estimate (fourteenth: 1,875); -63.0 on ``lsu_fill_data[183]``
     - not run
     - not run
     - top registers 691.9 to 719.7 ps after the tree stage's balance (fourteenth: 815.5 to 844.3 ps); 1,168 pads, no builder delay buffers
   * - eco-slice, the slice's drop ECO on a copy of the seventh build
     - wfb_slice
     - detailed routing of the ECO, stopped in its 18th pass
     - +6.1 after the moves (estimated)
     - not read
     - +5.5 after the moves (estimated)
     - 14 router violations after the 16th and 17th passes (13,564 after the first)
     - not run
     - 28 clock cells moved, 1,223 nets routed again; straps and vias alone 1.224/1.276 mV against 2.367/2.099 mV
   * - top_route, fifteenth strip's global route (commit ``f3c4297``)
     - wfb_top
     - global-route stage, stopped in the global route from the start after the first hold repair (not converging)
     - -56.5 on the global route after setup repair; -167.8 after hold repair on the clock-net model
     - not read
     - -130.4 on the clock nets' global route before hold repair (4,346 endpoints); +6.5 after it
     - not run
     - 0 in the first global route after 15 extra iterations (797,469 um); 341 tiles at the third route's 20th iteration, over ``u_stage_high`` (M6 at capacity 7)
     - top registers 815.9 to 904.4 ps after the trim, 753.5 to 878.8 ps after two routes from the start; 3,574 hold cells
   * - top_route, fifteenth strip, region adjustment of 0 over the SRAMs (trial)
     - wfb_top
     - first global route, stopped at its 24th extra iteration
     - not read
     - not read
     - not read
     - not run
     - 403 tiles at the 20th extra iteration, along the SRAMs' edges (capacity 1 where the region ends)
     - not read
   * - top_route, fifteenth strip, 5% of M6 in reserve (stage of commit ``5f7dd7e``)
     - wfb_top
     - global-route stage, stopped in the global route from the start after the first hold repair (320 tiles at its 20th extra iteration; the first run's 341)
     - -64.6 on the global route after setup repair (launch queue count register); -116.7 after hold repair on the clock-net model
     - -125.9 after setup repair
     - -115.3 on the clock nets' global route before hold repair (4,288 endpoints); +10.1 after it
     - not run
     - 0 in the first global route after 10 extra iterations (775,609 um) and in every incremental route of the balance
     - top registers 745.7 to 762.7 ps after the trim; 3,406 hold cells, 1,313 of them in the register channel between the staging SRAMs
   * - eco-slice, second run (detailed routing stopped after 20 passes, named nets ripped up and routed again)
     - wfb_slice
     - detailed routing of the ECO, stopped in its third router call
     - +6.1 after the moves (estimated)
     - not read
     - +5.5 after the moves (estimated)
     - 5 router violations after the 19th and 20th passes, the same 5 after the second call's 20 passes (M3 conflicts of three nets with VDD and VSS)
     - not run
     - as the first run: 28 clock cells moved, 1,223 nets routed again
   * - top_place, sixteenth strip: staging pair level with the slices' north edges, rows below it over the LSU data pins
     - wfb_top
     - placement and clock tree
     - -146.3 placed, ideal clocks (``launch_ready`` into the launch queue)
     - not read
     - not read
     - not run
     - not run
     - top region 47.2% of 16,868 um2; top registers 728.3 to 763.2 ps after the tree stage's balance
   * - top_route, sixteenth strip's global route
     - wfb_top
     - global-route stage, complete (9,087 s)
     - -111.8 on the global route after the last repair (``launch_ready`` into the launch queue, 77 endpoints); -609.4 before it
     - -3,777.8
     - -25.1 at FF on the global route (scan shift with a 63 ps clock spread); +10.0 after the second repair on the clock-net model
     - not run
     - 0 in the last global route (827,690 um); the route from the start after the first hold repair converged after 10 extra iterations; 1 to 3 tiles at the staging SRAMs' corners after each incremental route, so four routes from the start besides the planned one
     - top registers 778.0 to 805.5 ps after the first trim, 786.8 to 860.7 ps at the end; 3,313 + 427 hold cells
   * - top_route, sixteenth strip's detailed routing
     - wfb_top
     - detailed routing, stopped at its 25th pass as set (6,911 s)
     - not read on the routed database
     - not read
     - not read
     - 38 router violations: 36 in the east outer channel beside ``u_slice2``'s feedthrough pins against the top's M6 VSS strap ends, 1 between the ``reg_rst_n`` and ``reg_clk`` pins
     - 0 (global route)
     - 25.6 GB at peak
   * - eco-slice, third run (new stacks beside supply violations taken out before the named nets are routed again)
     - wfb_slice
     - detailed routing of the ECO, stopped in its second router call
     - +6.1 after the moves (estimated)
     - not read
     - +5.5 after the moves (estimated)
     - 5 router violations after the first call's 20 passes, as in the second run; 9 vias of 3 new stacks beside them taken out; 58, 20, 22, 18 and 18 after the second call's first five passes, stopped
     - not run
     - as the first run: 28 clock cells moved, 1,223 nets routed again
   * - slice_route and slice_signoff, seventh build repeated from an empty build folder
     - wfb_slice
     - routed, routed slew ECO, GDS, abstract, sign-off ``SIGNOFF PASS`` (29 checks)
     - +19.9 at global route; +6.1 (sign-off)
     - 0
     - +12.8 at global route; +5.5 (sign-off)
     - 0 router violations after 8 iterations (14,747 at the first); drc passes
     - 0
     - utilization 53.2%; every flow figure equal to the earlier seventh build's; drop 0.337/0.301% at 36.2 mW on the lighter virus window
   * - top_place, seventeenth strip (mended RTL, M6 strap ends 0.54 um from the slices, free tracks beside ``reg_clk``)
     - wfb_top
     - tree stage (619 s)
     - -165.7 placed, ideal clocks (``launch_ready`` into the launch queue's output gate enable; 12 endpoints, all behind ``launch_ready``)
     - -742.6 placed
     - not read
     - not run
     - 345 s of global placement; floorplan check passes
     - top region 48.7% of 16,868 um2 at the floorplan; top registers 682.3 to 714.1 ps after the tree stage's balance
   * - top_route, seventeenth strip's global route (two tries; the first stopped in the antenna step, which is now skipped)
     - wfb_top
     - global-route stage, complete (3,256 s)
     - -391.7 on the global route after the last repair (``launch_ready`` into the launch queue's entry gates); -594.7 before it
     - not read
     - -7.8 at FF on the global route; +3.3 after the second repair
     - not run
     - 0 in the first route (784,133 um) and the second (845,009 um); one congested tile after each incremental route, left to the detailed router; no route from the start beyond the planned one
     - top registers 785.2 to 810.7 ps after the second trim; 2,639 + 751 + 287 hold cells
   * - top_route, seventeenth strip's detailed routing, finishing and sign-off
     - wfb_top
     - routed (2,145 s), finished (663 s), GDS, sign-off
     - -370.2 finished; -357.5 at sign-off (129 endpoints, ``launch_ready``; the other misses within 49 ps)
     - -10,604.2 finished
     - -2.85 finished; met at every corner at sign-off (+0.02 at FF)
     - 0 router violations after 8 iterations (21,698 at the first); drc and lvs pass
     - 0
     - 752,439 um of wire; skew 69.1 ps across the strip; 79 slew pins at SS, clock slew 83.5 ps on 5 sinks at TT
