Integration notes
=================

The wave forwarding buffer is delivered as one hard strip, ``wfb_top``, which holds four copies of
the partition ``wfb_slice`` around a top region with the ring control, the descriptor and staging
SRAMs, the BIST controller and the register port. The chip places the strip between the vector
register file (north) and the load-store unit (south), and sees only the strip's pins, bumps and
views. The slice views are handed over as well, for hierarchical timing and for reading the
strip's layout.

The slice is signed off and the strip is not (see "Open items"). Every figure below names the run
that made it. The strip's routed figures come from the seventeenth strip, the first routed at the
present outline, and will change with the closure runs.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - size
     - source
   * - strip (``wfb_top``)
     - 879.34 x 98.82 um, 86,896 um2, 8.9:1
     - flow settings, eighth strip floorplan
   * - slice (``wfb_slice``)
     - 167.4 x 85.32 um, 14,283 um2 (core 166.32 x 84.24 um)
     - slice LEF, seventh slice build
   * - top region
     - 170.70 um wide (x = 354.34 to 525.04 um), full slice height
     - eighth strip floorplan
   * - north band, south margin
     - 10.43 um and 3.07 um
     - ninth strip floorplan check
   * - channels between neighbours
     - 8.09 um
     - eighth strip floorplan
   * - end margins
     - 3.456 um
     - flow settings

From west to east the strip holds ``u_slice0``, ``u_slice1``, the top region, ``u_slice2`` and
``u_slice3``. The two eastern slices are mirrored (MY), so every slice faces the top region with
its inner edge. The slices stand 3.07 um above the strip's south edge.

The top routes signals on M2 to M7, and its M8 and M9 supply grid spans the whole die. The slice
routes on M1 to M6, and its LEF obstructs M1 to M6 over its whole area, so the top crosses a slice
on M7 only. We reserve no routing channel over the strip for the chip.

Pins
----

Pin positions follow rules in the pin scripts (flow/wfb_top/pins.tcl, flow/wfb_slice/pins.tcl)
rather than fixed coordinates, so exact positions come from the top LEF of each hand-off. Sides
and layers below are those of the scripts, and the routed seventeenth strip has 2,208 pins on the
north edge, 1,211 on the south edge, 143 on the west edge and none on the east edge.

The budget is the chip's share of the cycle outside the strip, in and out, counted from the
mean clock arrival at the strip's registers. The strip's constraints drive every input from a
BUFx4 and load every output with 10 fF, so a weaker driver or a heavier load on the chip side
eats into the strip's own share.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 8 30

   * - interface
     - ports
     - edge
     - layer
     - placement
   * - producer and consumer data (400 ps)
     - ``prod_data``, ``cons_data``, ``cons_error``
     - north
     - M5
     - above the slice that owns the lanes, each on the free M5 track nearest its slice pin.
       Above ``u_slice2`` and ``u_slice3`` the lanes run east to west.
   * - producer control (400 ps)
     - ``prod_valid``, ``prod_ready``, ``prod_mask``, ``prod_tag``, ``rst_n``
     - north
     - M5
     - over the top region, west of ``clk``, spread over every fourth track
   * - core clock
     - ``clk``
     - north
     - M5
     - middle of the top region, which is the strip's centre
   * - consumer control (400 ps)
     - ``cons_req_valid``, ``cons_req_ready``, ``cons_req_slot``, ``cons_valid``, ``cons_ready``,
       ``cons_mask``, ``cons_tag``
     - north
     - M5
     - over the top region, east of ``clk``, spread over every fourth track
   * - spill and fill data (450 ps)
     - ``lsu_spill_data``, ``lsu_fill_data``
     - south
     - M5
     - under the staging SRAM pair, spill and fill bits interleaved in bit order
   * - spill and fill control (450 ps)
     - ``lsu_spill_valid``, ``lsu_spill_ready``, ``lsu_spill_ack``, ``lsu_spill_addr``,
       ``lsu_fill_req_*``, ``lsu_fill_valid``, ``lsu_fill_ready``
     - south
     - M5
     - west of the data pins, under the descriptor, spread over every second track
   * - test (450 ps, timed in shift)
     - ``test_mode``, ``scan_en``, ``scan_in[40:32]``, ``scan_out[40:32]``
     - south
     - M5
     - with the spill and fill control
   * - slice scan chains (450 ps)
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - south
     - M5
     - under their slice
   * - launch (550 ps)
     - ``launch_valid``, ``launch_ready``, ``launch_data``
     - west
     - M4, M6
     - within the north band's height (y = 88.9 to 93.3 um on the seventeenth strip)
   * - register port (2.5 ns on ``reg_clk``)
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
     - west
     - M4, M6
     - with the launch pins
   * - supply
     - ``VDD``, ``VSS``
     - bumps
     - M9
     - straps under the bumps (see "Power")

The constant low address bits (``lsu_spill_addr[5:0]``, ``lsu_fill_req_addr[7:0]``) are driven
zero, since beats and images are aligned.

The slice LEF (seventh slice build) has its pins on these sides, in the slice's own frame, with
the inner edge to the east:

.. list-table::
   :header-rows: 1
   :widths: 44 14 10 32

   * - ports
     - edge
     - layer
     - pins
   * - ``prod_data``, ``cons_data``, ``cons_error``
     - north
     - M5
     - 520, lane by lane from the west
   * - ``cmd_*``, ``stat_*``, ``cons_ready``, ``rst_n``
     - north
     - M5
     - 53, within 14 um of the inner end
   * - ``clk``
     - north
     - M5
     - 1, at the middle
   * - ``spine_fill``, ``spine_spill``, ``feed_fill_in``, ``feed_spill_out``
     - inner
     - M4, M6
     - 1,088
   * - ``feed_fill_out``, ``feed_spill_in``
     - outer
     - M4, M6
     - 544, each on its inner partner's track
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - M5
     - 18
   * - ``VDD``, ``VSS``
     - across the slice
     - M6
     - 16 straps each, 0.288 um wide at a 5.4 um pitch

Power
-----

VDD and VSS bumps sit in two rows, 25 um above and below the strip's centre line (y = 24.41 and
74.41 um). Along the strip the columns are 25 um apart, 35 of them from x = 14.67 um, VDD first,
and both bumps of a column are of one net (eighth strip floorplan). That gives 36 VDD and 34 VSS
bumps, each rail at a 50 um pitch. Under each bump the top has four M9 straps of the bump's net,
1.6 um wide at a 4.0 um pitch, because the rule deck allows M9 at most 2 um wide. Our drop
analysis feeds the strip at the M9 strap points under a 15 um square pad at each bump
(signoff/wfb_top.power.toml, written by the floorplan). The chip's bump pads must land on those
straps.

The rest of the grid belongs to the strip. M8 straps stand every 5.4 um per net and M7 straps
every 10.8 um over the whole die, with M5 and M6 straps outside the slices. Inside each slice the
M5 straps are 2.7 um apart, and its M6 straps are its supply pins. The routed seventeenth strip's
database also has VDD and VSS pin shapes on M8 at the die's ends. The strip is fed at the bumps,
not there.

The specification allows 3% static drop per rail at 1.25 times the power-virus power, which is
2.4% of 0.7 V (16.8 mV) at the virus power that sign-off simulates. We take it from the bump
footprints down and share it between the two levels. None of it is left to the chip, so the drop
in the bumps, the package and any chip grid above M9 must come from the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - part
     - share
     - measured (VDD / VSS)
   * - top, bumps to slice pins and the top's cells
     - 1.9%
     - 2.438 / 1.923% with ``test=virus`` (seventeenth strip, sign-off ``ir``), where the tool
       draws each slice's current at its strap midpoints. With the current spread over the slice's
       straps (``make strip-ir``, same run) 0.664 / 0.626%.
   * - slice, its pins to its cells
     - 0.5%
     - 0.337 / 0.301% with ``test=virus`` (seventh slice build repeated from an empty build
       folder, sign-off ``ir``)
   * - whole strip
     - 2.4%
     - 0.808 / 0.780% with ``test=virus`` (``make strip-drop``, seventeenth strip on the seventh
       slice build, slice current spread over its straps), 1.010 / 0.975% at 1.25 times
   * - chip above the bumps
     - none
     -

The strip drew 185.7 mW with ``test=virus`` (sign-off ``power`` on the seventeenth strip, each
slice at the 36.2 mW of its own run), about 265 mA a rail at 0.7 V, or 7.4 mA a VDD bump. The
SRAMs count as fixed estimates in that figure (see "SRAM macros"). Every drop figure here is
taken on the ``test=virus`` window, which holds about two thirds of the specified virus's writes
and reads, so the drop target is judged on a lighter workload than the specification's.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 16 38

   * - clock
     - pin
     - ``func``
     - ``shift``
     - insertion and skew
   * - ``clk``
     - north edge, M5
     - 1.0 GHz
     - 100 MHz
     - from the pin, mean 727.3 ps at SS (690.2 to 759.3 ps) and 434.2 ps at FF (411.2 to
       469.8 ps) over 28,246 sinks, so 69.1 ps and 58.6 ps of skew (``make clock-skew``,
       seventeenth strip)
   * - ``reg_clk``
     - west edge, M4
     - 200 MHz
     - 100 MHz
     - from the pin, mean 226.1 ps at SS at the 76 port registers, each within 2.2 ps of that mean
       (sign-off ``clocks``, seventeenth strip)

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. ``reg_clk`` is asynchronous to
``clk``, and the register port crosses through two-stage synchronizers with held, qualified data.

The port budgets count from the mean arrival at the strip's registers, so the chip's tree must
deliver ``clk`` at the strip's pin earlier, by the strip's mean insertion delay, than at the
neighbouring blocks' registers.
The insertion shrinks from SS to FF by about 290 ps, and our tree is balanced at SS only. The
sign-off ``clocks`` check held every port register within 50 ps of the mean on the seventeenth strip (28.6 ps at
SS, 37.5 ps at FF).

Inside the strip, each slice gets its own repeated trunk along the north band, padded so that the
slices' registers meet the top's mean. The slice's own insertion delay from its ``clk`` pin is
291.6 ps at SS, 215.8 ps typical and 172.4 ps at FF (abstract of the seventh slice build
repeated from an empty build folder).

The skew target is 100 ps across the hierarchy, and the seventeenth strip meets it with 69.1 ps
at SS. Five registers behind one fill gate see a clock slew of up to 83.5 ps at TT, over the 60 ps
limit (see "Open items").

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage reset
synchronizer in their own domain. Flops are reset synchronously behind the synchronizer, since
the ASAP7 scan flops have no asynchronous reset. The constraints bound each reset pin with a
1,000 ps maximum delay and no hold check. The behaviour is specified in the interface note,
"Resets".

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 20 30

   * - reset
     - pin
     - clears
     - minimum length
     - while asserted
   * - ``rst_n``
     - north edge, M5
     - the whole ``clk`` domain
     - 16 ``clk`` cycles, covering at least three ``reg_clk`` edges
     - every ready and valid output of the ``clk`` domain is low at once, and the register port's
       ``reg_clk`` side keeps answering ``reg_req``
   * - ``reg_rst_n``
     - west edge, M4
     - the ``reg_clk`` side of the register port only
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` and ``reg_rdata`` are zero, and the master must hold ``reg_req`` low

After ``rst_n`` rises the core leaves reset at the second ``clk`` edge, and ready outputs rise from
the next edge. The load-store unit must share ``rst_n`` for this port, dropping the strip's
outstanding spill writes and fill reads. Where it cannot, the chip must hold ``rst_n`` low until
the load-store unit is idle. An access whose ``reg_ack`` had not risen when the core reset began
is performed once after the reset ends. One whose ``reg_ack`` had risen is not performed again.
Since ``rst_n`` does not clear the register port's ``reg_clk`` side, both resets must be asserted
at power-up; with ``rst_n`` alone, ``reg_ack`` and ``reg_rdata`` start unknown (seen in the
four-state reset run, runs/top_signoff.rst, "Seventeenth strip").

Test
----

Every flop is on a scan chain except the synchronizer stages, and chains do not mix clocks. In
``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high, and chain ``i`` shifts
from ``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` drives the test enable of every clock gate,
so it opens them all. Both pins are low in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 44

   * - scan bits
     - chains
     - clock
     - length in flops
   * - ``8k`` to ``8k+7``
     - slice ``k``, eight chains
     - ``clk``
     - 693, one chain 694, 5,545 a slice (seventh slice build)
   * - 32 to 39
     - top
     - ``clk``
     - 753 or 754 (seventeenth strip)
   * - 40
     - top, register port
     - ``reg_clk``
     - 77 (seventeenth strip)

The strip has 28,284 scan flops, and ``make scan-sim-top`` shifted all 41 chains through the
seventeenth strip's netlist. The scan flop (SDFH) has only an inverted output, so a chain inverts or
not by its count of stages. The polarity of each chain is in the summary that ``make
scan-sim-top`` writes, and it is not part of the hand-off views. Only shift is constrained and
checked. Capture timing and test patterns are not.

The SRAMs are not on the chains. BIST runs March C- on all 35 of them and is started and read
through the register port (``BIST_CTRL``, ``BIST_STATUS``, ``BIST_FAIL_SLICE``,
``BIST_FAIL_TOP``). It starts only while the buffer is idle and then takes exactly 2,570 ``clk``
cycles (interface note, "BIST").

SRAM macros
-----------

Every SRAM is a cell of the ASAP7 kit's fakeram set.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 16 14 18

   * - use
     - cell
     - count
     - size (um)
     - power
     - simulation model
   * - lane store 256x34
     - ``fakeram7_256x34``
     - 32, eight a slice
     - 8.93 x 42
     - 1.0 mW
     - the kit's
   * - descriptor 256x64
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 1.6 mW
     - the kit's
   * - staging 64x256
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - 2.4 mW
     - ours (macros/fakeram7_64x256.sv), since the kit's is a black box

Their signal pins are on M4 along one long side, and their supply pins are M4 bars over the whole
macro, which the M5 straps pick up. The views leave out a good deal:

* The Liberty views hold one condition (typical, 0.7 V, 25 C), and every corner reads them. The
  constraints derate SRAM cell delays by 10% each way instead. Every path through an SRAM is
  therefore an estimate, and so are the figures and views that rest on them: slack at SS and FF,
  the SRAM clock lead and input hold, and the slice's timing views.
* The power figures are the fixed estimates in the table (38.4 mW for all 35), which sign-off adds
  to run-time Liberty copies with the internal power removed. They do not follow activity, so the
  drop figures near the SRAMs are estimates too.
* The fakeram cells are empty in the GDS. The merged GDS carries them by name, with no shapes, so
  DRC and LVS have not seen a memory layout. Real macros must be merged under those names and the
  strip checked again.
* The simulation models have no timing and no faults. BIST passes on them, and it catches the
  planted stuck bit in the staging model. The netlist simulations use our own models of the lane
  store and descriptor (tests/netlist/sram_models.v), because the kit's OR a write into the old
  word and carry a specify path that Icarus rejects.

Views
-----

``make handoff`` writes the views into build/handoff/:

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - view
     - levels
     - one per
   * - GDS
     - top, with the four slices merged
     - strip
   * - LEF
     - slice and top
     - level
   * - Liberty
     - slice and top
     - corner
   * - Verilog netlist
     - slice and top
     - level
   * - SPEF
     - slice and top
     - corner
   * - SDC
     - slice and top
     - mode (``func``, ``shift``)

The corners are the kit's slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF,
0.77 V, 0 C). The slice's Liberty is a timing model of the routed slice with its own parasitics
and carries no power. Its slow and typical views are timed with 80 ps edges at every input but the
clock, and the fast view with ideal edges. Every slice input but the clock carries an 80 ps
``max_transition``, which the top's repair and sign-off hold. The SDC files in constraints/ set
their port delays with a helper from the sign-off installation (``at_mean_arrival``).

The databases behind the views come from ``make slice-gds``, ``make top-abstract`` (the slice's LEF
and timing views) and ``make top-gds``. Each runs again only the stages whose inputs changed.
Results repeat exactly only at a fixed thread count, by default 8 for the slice and 12 for the
top. From RTL the build takes several hours. The slice views now in the build are the seventh
slice build's, and the top's come from the seventeenth strip.

Open items
----------

The strip is not signed off. Every open item has a row in signoff/pending, and the README's
status gives the current figures.

* The slice is signed off (``SIGNOFF PASS``, 29 checks, seventh slice build repeated from an
  empty build folder); its drop item passes on the lighter virus window above, so the slice's
  drop is not judged at the specified virus.
* The seventeenth strip misses setup by 357.5 ps at SS on ``launch_ready`` into the launch
  queue's entry gates, which needs the queue to answer ``launch_ready`` near the west edge; until
  then the launch port's 550 ps budget does not hold. Its other setup misses are within 49 ps
  (``cons_ready`` and ``prod_valid`` among them), and hold is met at every corner (Top sign-off,
  "Seventeenth strip").
* It has 79 pins over their slew limit at SS, 53 of them the slices' 80 ps input limit, and a
  clock slew of 83.5 ps at TT on five registers against 60 ps.
* Across the hierarchy it misses setup by 67.3 ps inside ``u_slice0`` and hold by 4.2 ps inside
  ``u_slice3`` in flat timing, besides the ``launch_ready`` path.
* Sign-off's top drop item is open as a fault of the tool, with ``make strip-ir`` standing in.
* The SRAM views are typical only and their layouts are empty, as above.
