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
