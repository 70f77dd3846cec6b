Top routing
===========

Congestion of the first strip
-----------------------------

Run: a global route of the top's placed database from the first pass (729.43 um strip, slices
flush with the die's ends, 20 um staging register channel), four threads, layer adjustment 0.25,
three extra iterations, to read the congestion map. It was a scratch session and is not kept::

    M2              588979        247397           42.00%             5 /  1 / 5208
    M3              747701        284560           38.06%             1 /  9 / 19113
    M4              588428        283263           48.14%             7 /  1 / 9133
    M6              420445        225667           53.67%             8 /  1 / 10346
    Total          3358466       1270242           37.82%            24 / 20 / 46267

Overflowing cells, counted in 10 um squares (``#`` more than 50, ``o`` 10 to 50)::

     80 ###                                                                   ###
     40 ###                                ####o..                            ###
     30 ###                                #######o..                        .###
     20 ###                                ####.o#o                          o###
      0 ###                                #### o#o                          o###
        0         1         2         3         4         5         6         7   (x 100 um)

Two causes:

* The ends of the strip. ``u_slice0`` and ``u_slice3`` stood flush with the die's ends, so their
  outer feedthrough pins (544 of them, tied off at the top) lay on the die edge, where no wire
  can reach them.
* The staging pair. The two 64x256 SRAMs face each other across a 20 um channel with 1,040
  signal pins between them, and the spine's wires to the west slices cross over the west SRAM.

Fix: the outer slices stand 3.456 um in from the die's ends, and the staging register channel is
30 um wide. With the wider slice the strip becomes 803.41 um long and the top region 170.2 um.

Second strip, routed slice
--------------------------

Run: ``make top-gds`` on the routed slice's abstract (803.41 um strip, end margins, 30 um staging
channel, mirrored slices on the top's M5 tracks), eight threads. A trial on an abstract of the
slice after its clock tree, in a scratch folder, had stopped in global routing at::

    [ERROR DRT-0073] No access point for u_slice2/clk (wfb_slice).

which the mirror shift in the floorplan cured. The clock script's own lines::

    Clock: top registers 447.1 ps, slice pins u_slice0 262.876312 u_slice1 168.228287 u_slice2 166.538315 u_slice3 259.757233, slice insertion 292.5 ps
    Clock: one BUFx4_ASAP7_75t_L adds 31.5 ps
    Clock: u_slice1 trunk padded by 3 buffers
    Clock: u_slice2 trunk padded by 3 buffers
    Clock: top tree delayed by 3 buffers
    Clock: top registers 514.2 ps, slice pins u_slice0 229.203537 u_slice1 217.773605 u_slice2 216.072052 u_slice3 226.241531 after balancing

So the slices' registers sit at 509 to 522 ps mean latency (pin plus 292.5 ps) against the top's
514 ps, at the slow corner and on placement parasitics. Setup after the tree's repair was +5.2 ps;
hold repair left -22.5 ps at a staging SRAM input, which the repair after global routing took to
+2.1 ps.

Global routing converged in 20 extra iterations (554, 374, 165 and 4 overflowing cells at 5, 10,
15 and 20), with setup at +1.0 ps and hold at +2.1 ps after repair, 59,868 um2 with the slices.
The last cells to clear were one ``scan_en`` net, whose repair buffer the placer had put in the
north band above ``u_slice0`` while the pin it drives is on the slice's south edge, and the
staging pair.

Detailed routing is much slower than the slice's: the first iteration alone took 38 minutes on
eight threads, with 21,235 violations after it and 4,394 after the second (the slice had 11,595
and 2,004). The next iterations ran faster and left 3,758, 227 and then 36 violations. Routing had not
finished when this pass ended, so the top has no GDS and no sign-off run yet. The
``scan_en`` buffer placement above is worth fixing before the next run, since it sends one net
round a slice.
