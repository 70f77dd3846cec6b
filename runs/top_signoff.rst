Top sign-off
============

Database: the strip of runs/top_route.rst, "Third strip run" (commit ``4f9889a`` on the slice of
commit ``a20791e``), finishing and GDS merge rerun at commit ``689b321``.

First run, stopped
------------------

``signoff run signoff/wfb_top.toml -j 10`` on the first GDS of that database. It was stopped after
its first checks, since ``structure``, ``equiv`` and ``gatesim`` failed on the two scan output
ports with two drivers (runs/top_route.rst), and ``structure`` and ``crossings`` on the
configuration: the 14 aligned LSU address bits, which are constant by the interface note, and the
register port's crossings and resets, which the configuration had not listed. Both are now in
signoff/wfb_top.toml.

Second run
----------

``signoff run signoff/wfb_top.toml -j 10`` after the stub removal, 41 minutes (drc the last). It
was run without ``--record``, so ``record`` found no row for the top. Verdict::

    SIGNOFF FAIL wfb_top (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt

Passed: lock, placement, size, design, grid, structure, equiv, bench, crossings, coverage (99.5% of
lines, 99.2% of branches), parasitics, corners, macros, gatesim (24 runs, BIST of all 35 macros on
the final netlist included), power (16.3 mW), ir (0.482%, against the top's 1.9%), lvs,
exceptions, constrained, sdc, rtl, mutants (93.3% over all modules, 100% of control logic;
survivors 19 and 31, see the plan's known weaknesses), goals and faults (both planted faults
caught).

Failures by class, with the tool's lines:

* Timing at the top's edges and across the slices' spine::

      fail setup/func/SS: -0.093561 ns (at least 0), u_spill_engine.fill_meta[4]$_DFF_P_/QN to u_slice0/spine_fill[100]; 216 of 15128 endpoints miss, by 2.907 ns in all
      fail hold/func/FF: -0.053696 ns (at least 0), launch_ready to u_launch_queue.buffered_q[1]$_SDFFE_PN0P_/D; 220 of 15128 endpoints miss, by 2.121 ns in all

  The fill registers sit in the spill engine's gated subtrees, up to 164 ps after the clk mean,
  and drive the inner slice's spine pins through long wires; the launch inputs count from the mean
  while the launch queue's registers are clocked after it, and the flow's hold repair, reading
  the tree stage's reference pin, did not see those misses.

* The top's clock tree::

      fail port_skew/func/SS/clk: 0.11603 ns (at most 0.05), u_launch_queue.tail_q[0]$_SDFFE_PN0P_/CLK at 0.6822, mean 0.5661; 332 of 2726 port registers over
      fail slew/func/TT: 232.69 ps (at most 60), u_spill_engine.fill_meta[89]$_DFF_P_/CLK; 16 of 6110 pins over

* Slew and capacitance::

      fail slew/func/SS: 570 pins over; worst output4451/Y 0.4954 ns (at most 0.32), _28337_/Y 0.4504 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst output4451/Y 26.36 fF (at most 23.04)

* Routing and drc::

      fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_slice0 and net67 at 151.909 6.480 um
      fail rules/Min_Area/M1: 2 in .../routing/violations.txt: net4650 at 382.905 24.381 um, net4653 at 380.205 1.269 um
      fail rule/M9.W.5: 26 of 'Max. width of M9 : 2000nm' at (389.21, 46.17) in wfb_top, (439.21, 46.17) in wfb_top, (364.21, 51.57) in wfb_top and 23 more; stock blocks have none

  The short is the router's leftover at ``u_slice0``'s inner edge; the M1 stubs are the branches
  of the removed buffers' input nets to their freed pins, which stay since both nets keep other
  loads. The power grid's M9 straps under
  the bumps are 8 um wide, and the deck allows 2 um: the bump straps need to become several
  straps of 2 um or less, which the next floorplan does.

* ``levels``: ``wfb_slice: no run of its own has judged this GDS`` — the slice's own run must
  pass on the GDS that the top merges; the slice is not signed off.

The project's own checks on the same database, top on sign-off's extraction and the slices on the
flow's, are in the README's table: flat timing -215.8 ps setup (func SS) and -78.1 ps hold (FF),
clk skew 247.4 ps across the strip, channels 8.17 and 8.03 um, SLVT 13.5%, scan shift through all
41 chains and the four-state reset run pass. Each was also run on a broken input and failed there
(``make own-checks-selftest``, ``make scan-sim-selftest``, ``make xprop-sim-selftest``).

The top's static drop at virus power, both rails, 2 um bins (runs/img/wfb_top_ir_virus.png, drawn
by scripts/ir_map.py from sign-off's ir/VDD.voltage.csv and VSS.voltage.csv; blue is no drop, red
the top's 1.9% share, black is where the top has no supply pins, inside the slices and SRAMs)::

    ir_map: VDD worst drop 3.37 mV (0.482% of 0.7 V, limit 1.9%), 118308 pins
    ir_map: VSS worst drop 3.13 mV (0.448% of 0.7 V, limit 1.9%), 118308 pins

Third run, recorded
-------------------

``signoff run signoff/wfb_top.toml -j 12 --record`` after finishing was rerun once more (commit
``ada9fba``) and with the open items in signoff/pending, 41 minutes::

    SIGNOFF OPEN wfb_top (not signed off): 24 passed; open: routing, drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

The same 24 checks pass and the same items fail as in the second run (routing: the short at
``u_slice0`` and the two M1 branches; drc: M9.W.5 and M1.A.1), each now under its pending row.
``record`` wrote the top's 20 figures to runs/signoff.csv, against which later runs compare.

Fourth strip run
----------------

``signoff run signoff/wfb_top.toml -j 12 --record`` on the fourth strip (runs/top_route.rst,
built at commit ``a550964`` on the third slice build), 40 minutes::

    SIGNOFF FAIL wfb_top (not signed off): 23 passed; failed: routing, ir, drc; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

Changes against the third run, with the tool's lines:

* ``routing`` is clean. The tie short at ``u_slice0`` and the two M1 branches are gone (the router
  reached 0 violations at its 13th iteration). The check failed only on its pending row, which
  this run no longer needed and which is now removed::

      fail pending/*: nothing fails under the pending row wfb_top:routing: remove the row

* ``drc`` is clean on the 162 windows that the deck ran: the four 1.6 um M9 straps under each bump
  cleared M9.W.5, and the removed stubs' M1.A.1 is gone. It too failed only on its pending row
  (``nothing fails under the pending row wfb_top:drc: remove the row``), now removed.
* ``ir`` stopped on the configuration: ``power.sources: ['M9', 14.206, 16.91] lies on no wire of
  VDD``. signoff/wfb_top.power.toml still held the old strap's points; it is regenerated from this
  floorplan (``make top-power-sources``) and the check was run again on its own, below.
* ``slack``, setup at SS, 18 endpoints::

      fail setup/func/SS: -0.42346 ns (at least 0), lsu_fill_data[91] to u_spill_engine.fill_beat_data[91]$_DFF_P_/D; 18 of 15128 endpoints miss, by 1.022 ns in all
      fail hold/func/SS: -0.032813 ns (at least 0), u_spill_engine.u_stage_low.u_macro/rd_out[28] to u_spill_engine.fill_beat0[28]$_DFF_P_/D; 25 of 15128 endpoints miss, by 0.4093 ns in all

  The worst input path carries two HB4 hold delay cells that drive long wires (360 and 410 ps at
  SS); the others are the fill paths into the slices' spine pins (-114.5 ps at ``u_slice0/
  spine_fill[53]`` on the flow's extraction) and one spill data output (-2.5 ps). The hold misses
  are the staging SRAMs' read data into ``fill_beat0``, whose leaves came out about 150 ps late
  after routing (see below). The third run's -93.6 ps on 216 endpoints and the launch-input hold
  misses are gone.
* ``electrical``: 245 pins over the slew limit at SS (570 before), but the worst is now the
  port buffers of four outputs, ``output4566/Y`` 0.840 ns and 43.2 fF against 23.0 fF.
* ``clocks``: clock slew now passes (16 pins over 60 ps at TT before). The port registers are up to
  59.5 ps from the mean (116 ps before), 34 of 2,726 at SS over the 50 ps limit::

      fail port_skew/func/SS/clk: 0.059516 ns (at most 0.05), u_spill_engine.lsu_spill_data[168]$_DFF_P_/CLK at 0.6392, mean 0.5797; 34 of 2726 port registers over

* ``levels`` stays open, since the slice's own run is open.

Passed: lock, placement, size, grid, design, structure, crossings, equiv, parasitics, bench,
corners, coverage, macros, gatesim (24 runs with BIST), power, mutants, lvs, exceptions,
constrained, sdc, rtl, goals and faults. ``record`` wrote the top's 20 figures to runs/signoff.csv.

The leaf balance was made on placement parasitics at SS. On the routed database, some pad chains'
first buffers, placed at their leaf's location, sit at the end of long tree wires: on the flow's
extraction ``clkbuf_balance_234_0`` takes 197 ps and ``clkbuf_balance_146_0`` 86 ps at SS, so the
``fill_gate[0]`` leaves of ``fill_beat0`` reach 781 ps. The project's skew check reads the strip's
``clk`` skew as 251.1 ps at SS (482.6 to 733.7 ps) and 199.5 ps at FF. The balance has to be made
again after global routing, on its parasitics, with the pads placed at their tree net's driver.

The drop check on its own (``signoff run signoff/wfb_top.toml --only ir --out
build/signoff_ir_top``), with the regenerated bump points::

    PASS  ir           2 of 2 items passed, 423 s
    ir_map: VDD worst drop 10.98 mV (1.569% of 0.7 V, limit 1.9%), 118446 pins
    ir_map: VSS worst drop 12.32 mV (1.761% of 0.7 V, limit 1.9%), 118446 pins

The drop rose from 0.48% with one 8 um M9 strap a bump to 1.76% with four 1.6 um straps (6.4 um
of metal, 13.6 um apart at the edges), within the top's 1.9% but with little left; wider bump
pads or a fifth strap are the next knob. runs/img/wfb_top_ir_virus.png is redrawn from this run.


Sixth strip run
---------------

``signoff run signoff/wfb_top.toml --record`` on the sixth strip (runs/top_route.rst, "Sixth
strip run": tree, global and detailed routing at commit ``2d0cb39``, finishing with the trunk trim
at commit ``c253bc1``, on the third slice build), 36 minutes::

    SIGNOFF OPEN wfb_top (not signed off): 26 passed; open: slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

Every failure is on the pending list; no check failed outright (fourth strip: routing, ir and drc
failed on stale rows and bump points). Against the fourth strip, with the tool's lines:

* ``slack``: setup is down to two endpoints, the launch queue's clock gate enables, and hold is
  worse and wider::

      fail setup/func/SS: -0.014057 ns (at least 0), launch_ready to u_launch_queue.g_entry[1].u_gate.u_icg/ENA; 2 of 15128 endpoints miss, by 0.02623 ns in all
      fail hold/func/SS: -0.047638 ns (at least 0), u_spill_engine.u_stage_high.u_macro/rd_out[146] to u_spill_engine.lsu_spill_data[402]$_DFF_P_/D; 153 of 15128 endpoints miss, by 3.735 ns in all
      fail hold/func/TT: -0.053642 ns (at least 0), u_spill_engine.capture_beat1[275]$_DFF_P_/QN to u_spill_engine.capture_beat1[258]$_DFF_P_/SI; 18 of 15128 endpoints miss, by 0.393 ns in all
      fail hold/func/FF: -0.063626 ns (at least 0), u_spill_engine.capture_beat1[275]$_DFF_P_/QN to u_spill_engine.capture_beat1[258]$_DFF_P_/SI; 59 of 15128 endpoints miss, by 1.01 ns in all

  (fourth strip: setup -423.5 ps on 18 endpoints, hold -32.8 ps on 25). The SS hold misses are the
  staging SRAMs' read data: the SRAM clock pins stand at 552 to 579 ps against the top registers'
  mean of 672 ps (make clock-skew), the 60 ps lead that the global-route stage set, widened by the
  routing and the derates. The FF misses are scan shift paths between neighbours on leaves of
  different gates.
* ``clocks``: clock slew passes; port skew is 67.2 ps at each corner, 40 of 2,726 port registers
  over 50 ps (fourth strip: 59.5 ps, 34 to 353)::

      fail port_skew/func/SS/clk: 0.067218 ns (at most 0.05), u_spill_engine.fill_beat_data[63]$_DFF_P_/CLK at 0.7393, mean 0.6721; 40 of 2726 port registers over

* ``electrical``: 303 pins over the slew limit at SS (fourth strip 245), worst 0.547 ns (0.840
  before): the 136 loads of ``net11740``, a select of the staging SRAM write data driven by one
  BUFx8 from placement; 4 drivers over their capacitance limit (worst ``_41056_/Y`` 29.2 fF of
  23.0 fF).
* ``levels`` stays open, since the slice's own run is open.
* ``ir`` passes with the regenerated bump points (VDD 1.570%, VSS 1.761% of 0.7 V, limit 1.9%, by
  scripts/ir_map.py on this run's report); ``routing``, ``drc`` (162 windows) and ``lvs`` pass.

Passed: lock, placement, size, grid, design, structure, crossings, equiv, parasitics, bench,
corners, coverage, macros, gatesim (24 runs with BIST), power, mutants, ir, lvs, rtl, exceptions,
constrained, sdc, routing, drc, goals and faults. ``record`` wrote the top's 20 figures to
runs/signoff.csv.

The project's own checks on the same databases (the third slice build and the sixth strip):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-skew``
     - FAIL: 212.7 ps at SS (552.3 to 765.0 ps: the top's SRAMs 552.3 to 579.3, the top's
       registers 645.1 to 765.0, the slices' registers 655.0 to 752.7), 145.2 ps at FF (fourth
       strip: 251.1 and 199.5 ps)
   * - ``make flat-timing``
     - FAIL: func SS setup -118.1 ps (fill_beat0 into ``u_slice1``'s store data input: a top
       INVx2 drives 55 fF toward the slice, 303 ps of slew into the slice's input delay cell,
       which then takes 499 ps), hold -47.6 ps; func FF hold -63.6 ps, -12.3 ps inside
       ``u_slice0``; shift mode the same hold
   * - ``make layout-check``
     - FAIL on the slice's utilization (58.3%); channels 8.172 and 8.028 um; SLVT 13.4% of the
       strip's 135,102 cells
   * - ``make scan-sim-top``
     - PASS: 41 chains, 28,282 flops, 4,620 shifts
   * - ``make xprop-sim``
     - PASS: control outputs known in every cycle after reset (2,862 cycles, both resets)

Seventh strip run
-----------------

``signoff run signoff/wfb_top.toml --record`` on the seventh strip (runs/top_route.rst, "Seventh
strip run": the sixth strip's tree stage, global and detailed routing and finishing with this
commit's top flow, on the third slice build), 42 minutes::

    FAIL  clocks       16 of 17 items passed, 1958 s
            fail pending/*: nothing fails under the pending row wfb_top:clocks: remove the row

Every clock item passes, port skew included, so the run failed only on that stale row, which is
now removed; slack, electrical and levels are open. Against the sixth strip, with the tool's
lines:

* ``slack``: hold at SS passes (it missed by 47.6 ps on the staging SRAMs' read data), hold at FF
  is -37.9 ps on 20 endpoints (-63.6 ps on 59), and setup is worse::

      fail setup/func/SS: -0.045547 ns (at least 0), lsu_fill_data[408] to u_spill_engine.fill_beat_data[408]$_DFF_P_/D; 5 of 15128 endpoints miss, by 0.08078 ns in all
      fail hold/func/TT: -0.004002 ns (at least 0), u_spill_engine.fill_meta[108]$_DFF_P_/QN to u_spill_engine.fill_meta[24]$_DFF_P_/SI; 2 of 15128 endpoints miss, by 0.005615 ns in all
      fail hold/func/FF: -0.037941 ns (at least 0), u_spill_engine.fill_meta[108]$_DFF_P_/QN to u_spill_engine.fill_meta[24]$_DFF_P_/SI; 20 of 15128 endpoints miss, by 0.2195 ns in all

  The setup misses are fill data inputs whose port drives a hold delay cell placed away from the
  pin (42.4 fF and 295 ps of slew at the cell on ``lsu_fill_data[408]``). The hold misses are
  scan shift between ``fill_meta`` neighbours; their leaves are the earliest of the top's
  registers (614 ps at SS).
* ``electrical``: 143 pins over the slew limit at SS, 101 at TT and 133 at FF (303, 201 and 245),
  worst ``clkbuf_split_2/A`` at 0.394 ns at SS and ``_45782_/A`` at 0.404 ns at FF. The first is
  the net that feeds the split leaf buffers of one fill gate, which lost its pads in the second
  round of the last balance; the others are buffers that the global-route repair added.
* ``levels`` stays open, since the slice's own run is open.
* ``ir``: VDD 1.570%, VSS 1.761% of 0.7 V (limit 1.9%, scripts/ir_map.py on this run's report,
  runs/img/wfb_top_ir_virus.png redrawn); ``routing``, ``drc`` and ``lvs`` pass.

The project's own checks on the same databases (the third slice build and the seventh strip):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make clock-skew``
     - FAIL: 102.3 ps at SS (611.4 to 713.8 ps: the top's SRAMs 611.4 to 633.2, the top's
       registers 614.0 to 708.6, the slices' registers 645.2 to 713.8), 102.5 ps at FF (sixth
       strip: 212.7 and 145.2 ps)
   * - ``make flat-timing``
     - FAIL: func SS setup -87.3 ps (inside ``u_slice2``, a store data input with the top's drive),
       -67.5 ps at the top, hold met at SS (+8.7 ps); func FF hold -37.9 ps, -1.8 ps inside
       ``u_slice0``; shift mode the same hold
   * - ``make layout-check``
     - FAIL on the slice's utilization (58.3%); channels 8.172 and 8.028 um; SLVT 13.3% of the
       strip's 136,132 cells
   * - ``make scan-sim-top``
     - PASS: 41 chains, 28,282 flops, 4,620 shifts
   * - ``make xprop-sim``
     - PASS: control outputs known in every cycle after reset (2,862 cycles, both resets)

The next steps are a hold and slew repair on the routed database, a balance pad finer than 33 ps,
and keeping the hold repair's delay cells beside the ports that they serve.

Seventeenth strip
-----------------

``signoff run signoff/wfb_top.toml -j 12 --record`` on the seventeenth strip (runs/top_route.rst,
"Seventeenth strip, detailed routing and finishing": the mended RTL, laid out from synthesis by
the top flow of commit ``03e3908`` on the seventh slice build repeated from an empty build
folder), at commit ``93560dd``, 21 minutes::

    SIGNOFF FAIL wfb_top (not signed off): 25 passed; failed: clocks, levels; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, record

Passing: lock, size, placement, grid, structure, crossings (7 of 7, with the register port's new
reset synchronizer), design, parasitics, equiv, corners, bench (16 of 16), coverage, macros, power
(185.7 mW on ``test=virus,seed=1``), gatesim (24 of 24, BIST on the final netlist), routing, lvs,
mutants (29 of 30 with survivor 19, as before), rtl, exceptions, constrained, sdc, drc (176 of the
die's 880 windows), goals and faults. Against the seventh strip, the last top signed off:

* ``slack``: hold is met at every corner (the seventh strip missed by 37.9 ps at FF). Setup
  misses on 129 endpoints at SS, 8 at TT and 4 at FF::

      fail setup/func/SS: -0.35751 ns (at least 0), launch_ready to u_launch_queue.g_entry[1].u_gate.u_icg/ENA; 129 of 15133 endpoints miss, by 9.416 ns in all
      fail setup/func/TT: -0.19653 ns (at least 0), launch_ready to u_launch_queue.g_entry[1].u_gate.u_icg/ENA; 8 of 15133 endpoints miss, by 0.722 ns in all
      fail setup/func/FF: -0.10519 ns (at least 0), launch_ready to u_launch_queue.g_entry[1].u_gate.u_icg/ENA; 4 of 15133 endpoints miss, by 0.3411 ns in all

  Of the 129 at SS, 79 start at ``launch_ready``. On its worst path the input delay counts from the
  clock reference at 765.2 ps, the entry gate's clock pin arrives at 543.5 ps, and the data path
  takes 515.6 ps from the pin to the gate enable, about 200 ps of it in wire buffers across the
  350 um from the west edge. The rest, by start point and worst slack (read in a scratch OpenROAD
  session on the run's database and SS extraction, not kept): ``cons_ready`` into ``u_slice0``
  (-48.9 ps, 250 ps from the north pin to the outer slice through a hold buffer and six
  buffers), ``prod_valid`` into
  the ring's stage gate enables (-42.6 ps, 8 endpoints, the gates' clock pins 220 ps before the
  reference), ``allocate_valid_q`` to ``prod_ready`` (-32.3 ps), ``request_slot_q`` into the
  slot state (-21.0 ps, 33 endpoints, 900 ps of slot decode through a buffer of fanout 35),
  ``fill_found`` (-7.5 ps), ``capture_beat`` (-3.3 ps) and ``fill_beat0`` (-0.9 ps).
* ``clocks``: skew and port skew pass (port skew 28.6 ps on ``clk`` at SS against 50 ps); clock
  slew fails at TT::

      fail slew/func/TT: 83.54 ps (at most 60), u_spill_engine.fill_meta[82]$_DFF_P_/CLK; 5 of 6114 pins over

  The five are ``fill_meta[71]`` to ``[73]`` (64.9 ps) and ``fill_meta[79]`` and ``[82]`` (83.1
  and 83.5 ps), behind two leaf buffers of the fill gate ``g_fill_gate[2]`` at x 382 um whose other
  sinks stand beside them (32 to 35 ps); these five stand 21 to 25 um to the west. The row is now
  in signoff/pending.
* ``levels`` failed on its stale pending row only (the slice's own run now passes), and the row is
  removed.
* ``electrical``: 79 pins over their slew limit at SS, 25 at TT and 13 at FF (seventh strip: 143,
  101 and 133). 53 of those at SS are the slices' own 80 ps input limit: ``feed_spill_in`` of
  ``u_slice1`` and ``u_slice2`` (32 pins, worst 169.6 ps) and ``spine_fill`` of ``u_slice2``
  (21 pins, worst 92.3 ps), driven by the top across the channels; the others are data nets of the
  global-route repair at 0.32 ns (``place16081/A`` 0.404 ns at SS).
* ``ir``: VDD 2.438% (17.1 mV at ``u_slice3``) and VSS 1.923% against 1.9%, with each slice's
  current drawn at its strap midpoints, the fault of the tool that keeps this item open. The
  map runs/img/wfb_top_ir_virus.png is redrawn from this run (scripts/ir_map.py).

After the pending rows were brought to these figures (the clock slew row added, the levels row
removed; commit ``e2741e8``), ``signoff run signoff/wfb_top.toml -j 10 --record --out
build/signoff/wfb_top_r2`` on the same databases, 31 minutes::

    SIGNOFF OPEN wfb_top (not signed off): 26 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

with every figure in runs/signoff.csv unchanged.

The project's own checks on the same databases (the seventh slice build and the seventeenth strip):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make layout-check``
     - PASS: slice utilization 53.2%; channels 8.088 and 8.040 um; SLVT 16.7% of the strip's
       150,220 logic cells (13.3% at the top, 18.1% in the slice)
   * - ``make clock-skew``
     - PASS: 69.1 ps at SS over 28,246 sinks (690.2 to 759.3 ps: the top's registers 690.2 to
       743.6, its SRAMs 700.5 to 710.0, the slices' registers 706.1 to 759.3), 58.6 ps at FF
       (seventh strip: 102.3 and 102.5 ps)
   * - ``make flat-timing``
     - FAIL: func SS setup -368.2 ps at the top (``launch_ready``), -67.3 ps inside ``u_slice0`` and
       -38.1 ps inside ``u_slice3`` (``u_return.head[168]``), hold met (+17.7 ps); func FF setup
       -108.4 ps at the top, hold -4.2 ps inside ``u_slice3`` (``u_write.north_data[54]``), -0.6 ps
       inside ``u_slice0`` and -0.5 ps at the top; shift mode meets setup and has the same hold
   * - ``make strip-ir``
     - PASS: 0.664% VDD and 0.626% VSS at the top (limit 1.9%), worst on an SRAM clock pad buffer,
       with each slice's current spread over its straps
   * - ``make strip-drop``
     - PASS: 0.808% VDD and 0.780% VSS over the whole strip at virus power (1.010% and 0.975% at
       1.25 times; limits 2.4% and 3%), runs/img/wfb_strip_ir_virus.png
   * - ``make scan-sim-top``
     - PASS: 41 chains, 28,284 flops, 4,620 shifts
   * - ``make xprop-sim``
     - FAIL as it stood: the run with ``rst_n`` alone from an all-X start stopped on its first
       check, ``reg_ack`` not low in reset, and then at the watchdog (20,000 ns), since the
       register port's ``reg_clk`` side is now cleared by ``reg_rst_n`` alone and so stays
       unknown; the run with both resets passed (2,827 cycles). That case stated the behaviour
       before the register port mend. It now starts from both resets, as the interface note now
       asks at power-up, and applies ``rst_n`` alone later for 17 cycles with ``reg_rst_n`` high,
       with an ID read raised in that reset and answered after it. A first try of it failed at
       266 ns on ``prod_ready`` and ``cons_req_ready`` because the bench asserted ``rst_n`` at the
       falling edge where it also checked them; the reset is now asserted between edges and
       checked from the next falling edge, as at power-up. PASS then, on the same netlists: both
       resets 2,827 cycles, ``rst_n`` alone 3,117 cycles and 9 register accesses, 12 records
       written, launched and read, 7 spilled and refilled (56 s). ``make xprop-sim-selftest``
       still fails its reset-less ``launch_valid`` netlist (12,351 unknown values)
