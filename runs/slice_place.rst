Slice placement
===============

Runs: ``make slice-place slice-report`` at ``STAGE_DEPTH`` 4 and then 8, four threads, on the
floorplan of the plan (die 135.0 x 85.32 um, eight lane stores in four facing pairs along the south
edge, 1 um keep-outs, pins by interface). Timing is at the slow corner for setup and the fast
corner for hold, with ideal clocks, 5% derates (10% on the lane stores), 30 ps setup and 8 ps hold
uncertainty and the slice port budgets of the plan.

.. list-table::
   :header-rows: 1

   * - depth
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - SLVT share
   * - 4
     - 14,368
     - 50.5%
     - -0.6
     - -0.8
     - -0.2
     - 7%
   * - 8
     - 15,742
     - 55%
     - -0.1
     - -0.1
     - -5.7
     - 9.4%

Placed cells exclude the 1,969 taps and end caps and the eight macros.

From the report of the depth 8 run (``build/flow/wfb_slice/reports/3_place_timing.rpt``)::

    worst slack max -0.1
    worst slack min -5.7
    tns max -0.1
    Startpoint: u_write.accept_mask[0]$_DFF_P_
    Endpoint: u_fifo.g_entry[0].value[234]$_DFF_P_
    Design area 6199 um^2 55% utilization.

The worst setup path is lane compaction, from the accept mask register through the rank decode and
the 34-bit select into a staging FIFO entry. The mask register fans out to 48 loads before the
select. Next come ``cons_ready`` into the return buffer's write pointer (600 ps outside budget) and
the return buffer's one-hot read select into the 264 head bits. Hold is left to repair after the
clock tree. The feedthrough (port to port, 150 ps share) needed a buffer at each end of all 544
bits, which the flow adds after global placement.

Open after this run:

* Utilization is 55% at placement with depth 8, against the specification's 52%, since the die was
  sized at depth 4. The tree and hold buffers will add more, so the die is to be widened to about
  142 um once the clock tree run gives the growth.
* The routability estimate of global placement shows 18.7% of tiles over capacity (total overflow
  660). Its map has not been read yet, and global routing has not been run.
* The floorplan check (``make slice-check``) passes: 5,545 scan flops in eight chains of 693 or 694.
