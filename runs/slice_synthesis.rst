Slice first synthesis and the staging depth
===========================================

Run: ``make slice-synth`` with Yosys (slang reader, ASAP7 LVT/RVT/SLVT at the slow corner, empty
adder map, ``-noabc`` with the ABC speed script), flat, lane stores as macros.

We synthesized ``wfb_slice`` at three staging FIFO depths to choose ``STAGE_DEPTH``. The plan
estimated 22,000 placed cells per slice and allows depths 2 to 8.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - cells (with 8 macros)
     - area with macros (um2)
     - flops
   * - 2
     - 11,415
     - 4,833
     - 3,853
   * - 4
     - 12,904
     - 5,073
     - 4,417
   * - 8
     - 14,470
     - 5,498
     - 5,545

Each FIFO entry adds about 420 cells, so no legal depth comes near the estimate, and logic added
only for size is not allowed. We set ``STAGE_DEPTH`` to 8 in ``wfb_pkg``, which comes nearest, and
the plan now states the slice at about 15,000 placed cells. Until then the flow passed the depth to
the slice as a top parameter while the ring kept its own copy at 4; both now read the package.

The top's first synthesis (slices and SRAMs as black boxes) gave about 21,800 cells with 5,809
flops, of which 1,111 are tie cells of the outer slices' feedthrough inputs. The plan estimated
15,000; the locked size bar is 1.5 times 30,000. The ring's slot searches (about 2,300 cells each)
and the spill engine's four wide registers (3,499 flops) are most of the difference.
