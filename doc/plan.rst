Plan
====

The wave forwarding buffer lets a producer kernel's output records feed consumer waves on the same
shader core without a round trip to memory. It keeps up to 256 records of 1,024 data bits in a
ring, does one record write or read per cycle at 1.0 GHz, announces records to the dispatcher in
arrival order, and spills the oldest waiting records to memory through the load-store unit when
the dispatcher falls behind. What is seen at the ports and registers is in the interface note.
This note gives the structure, the pipeline, the floorplan and the clocking.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``wfb_top``
     - one
     - ring allocator and arbiter, descriptor SRAM, launch queue, spill and fill engine with two
       staging SRAMs, spine registers, BIST controller, register port
   * - ``wfb_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - eight lanes: write path, staging FIFO, eight lane stores, read path, return buffer, BIST
       collar, spine feedthrough

Slice ``k`` owns lanes ``8k`` to ``8k+7``. Its 256 data bits enter and leave on the north edge
straight above it, so only control, mask and tag travel along the strip.

Every SRAM, clock gate and synchronizer sits behind a wrapper:

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``wfb_lane_ram``
     - ``fakeram7_256x34``, one lane of one slice
   * - ``wfb_desc_ram``
     - ``fakeram_256x64`` with its BIST mux and compare
   * - ``wfb_stage_ram``
     - ``fakeram7_64x256`` with its BIST mux and compare, two side by side as 64 x 512
   * - ``wfb_clock_gate``
     - ``ICGx*_ASAP7_75t_R``, test enable on ``test_mode``
   * - ``wfb_sync``
     - two-stage synchronizer
   * - ``wfb_reset_sync``
     - reset synchronizer, asynchronous assertion and synchronous release

Stored words
------------

A lane store word is 34 bits: the lane's 32 data bits in 31:0, even parity of bits 15:0 in bit 32
and even parity of bits 31:16 in bit 33. Because the macros have no write mask, each lane has a
macro of its own. Slice ``k`` compacts its active lanes toward store 0, so store ``j`` holds the
``j``-th active lane and stores at or above the active count are not written.

The descriptor word of a slot is 64 bits: mask in 31:0, tag in 55:32, spill state in 57:56 (0
written by a producer, 2 written by a fill) and image index in 63:58.

Read pipeline
-------------

Edges are counted from the request transfer at edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - slice
   * - 1
     - arbiter grants the read; command register loaded; descriptor captures the address
     -
   * - 2
     - descriptor mask and tag registered
     - command register loaded (E)
   * - 3
     - mask slice sent
     - lane stores capture the address; mask registered
   * - 4
     -
     - lane store data registered beside each macro pair
   * - 5
     -
     - parity check and lane expansion registered
   * - 6
     - valid, mask and tag enter the top return buffer
     - data and errors enter the slice return buffer; ``cons_valid`` high
   * - 7
     - earliest response transfer
     -

The latency is seven cycles against the specification's eight. We keep the eighth stage in
reserve for the far slices' command path and the hot-spot read path.

The response channel can stall, so each slice has an eight-entry return buffer for its data and
error bits, and the top has one of the same depth for valid, mask and tag. ``cons_ready`` is fanned
out from its port to every slice, so all five buffers pop at the same edge. The top issues a read
only against a credit. A credit is taken at the grant (edge 1) and returned at the response
transfer (edge 7 at the earliest), so it is used for seven cycles, and eight credits sustain one
read per cycle with a consumer that is always ready.

Slice command interface
-----------------------

The top drives one command bus to all four slices from registers in the top region. A slice
samples it at its input registers, so the north-band crossing has a whole cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``cmd_accept``, ``cmd_accept_mask[7:0]``
     - a producer record was accepted; the slice's mask bits
   * - ``cmd_inject[3:0]``
     - with ``cmd_accept``: [3] invert the low-half parity of lane [2:0] of this slice
   * - ``cmd_op[2:0]``, ``cmd_addr[7:0]``
     - ring operation and slot (or BIST address)
   * - ``cmd_bist_data``
     - with a BIST operation: the data background bit
   * - ``cmd_read_mask[7:0]``, ``cmd_read_bad``
     - one cycle after a ``READ``: the slice's mask bits, and whether the read is bad

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - slice action, with E the edge at which the slice samples the operation
   * - 0
     - ``NOP``
     -
   * - 1
     - ``WRITE``
     - at E+1 the staging FIFO head is written to stores 0 to count-1 at ``cmd_addr`` and popped
   * - 2
     - ``READ``
     - all eight stores read at E+1; mask sampled at E+1; data registered at E+2; checked and
       expanded at E+3; return buffer loaded at E+4
   * - 3
     - ``SPILL``
     - all eight stores read at E+1 and registered at E+2; ``spine_spill`` carries the raw words
       in the cycle after E+2 and the top samples them at E+3
   * - 4
     - ``FILL``
     - at E+1 all eight stores write ``spine_fill`` at ``cmd_addr``; the top holds ``spine_fill``
       from E until after E+1
   * - 5
     - ``BIST_WRITE``
     - at E+1 all eight stores write every bit equal to ``cmd_bist_data``
   * - 6
     - ``BIST_READ``
     - all eight stores read at E+1, registered at E+2, compared with ``cmd_bist_data`` and
       sticky fail flags set at E+3
   * - 7
     - ``BIST_CLEAR``
     - fail flags cleared at E

A producer record taken at edge ``h`` is registered at every slice's north port at ``h``. The top
registers the accept at ``h`` and the slices sample ``cmd_accept`` at ``h+1``, together with the
data that a second north register has moved along. Parity and compaction follow, and the
compacted word enters the staging FIFO at ``h+2``. The top may therefore issue the ``WRITE`` for
that record at the earliest so that the slices sample it at ``h+2``.

The slices report to the top on ``stat_lane_error[7:0]`` with ``stat_error_valid`` (a good read's
lane errors, after E+3) and ``stat_bist_fail[7:0]`` (sticky flags).

The spine moves a whole record between the slices and the spill and fill engine in one ring
access. Each slice has 272 bits each way, its eight raw stored words with word ``j`` at bits
``34j+33:34j``. ``u_slice1`` and ``u_slice2`` also pass their outer neighbour's 544 spine bits
through combinational feedthroughs, and the outer slices tie theirs off.

Top units
---------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``wfb_top``
     - the slices, the units below, reset synchronizers and the reset gating of ready and valid
       outputs
   * - ``wfb_ring``
     - slot states, allocation and launch pointers, free-slot finder, fill reserve, mask and tag
       FIFO, staging FIFO accounting, ring arbiter, command broadcast, read credits, descriptor
       pipeline, spill trigger
   * - ``wfb_launch_queue``
     - four launch words to the dispatcher
   * - ``wfb_return_buffer``
     - eight entries of valid, mask and tag
   * - ``wfb_spill_engine``
     - spill capture, staging SRAMs, image index, LSU spill and fill sequencing, fill record
       register driving the spine
   * - ``wfb_bist_ctrl``
     - March C- sequencer for all 35 macros
   * - ``wfb_regs``
     - register file in the ``clk`` domain
   * - ``wfb_reg_port``
     - four-phase handshake, synchronizers and the ``reg_clk`` side

Slot states are held in flops, two bits per slot, since a spilled record holds no slot. The
allocation candidate is found a cycle ahead by a circular search from the allocation pointer,
bounded by the launch pointer while anything is pending or waiting, and is kept until a producer
takes it. A fill takes the lowest-numbered free slot that is not the producer's candidate; where
the two coincide the fill waits a cycle with ``prod_ready`` low. Launch words reach the queue one
cycle after their grant, with the entry reserved at the grant. A read credit is taken at the
request transfer and returned at the response transfer. The ring arbiter grants one access per cycle
in the order consumer read, fill write, spill read, launch fetch, staging write, BIST. A launch
fetch is wanted only when the launch queue has room and the record at the launch pointer is
waiting.

Spill and fill engine interface
-------------------------------

``wfb_ring`` and ``wfb_spill_engine`` meet on these signals:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``spill_room``
     - engine
     - a spill read may be granted in this cycle
   * - ``spill_capture``
     - ring
     - the spine carries a spilled record in this cycle, with ``spill_mask`` and ``spill_tag``
   * - ``fill_pending``
     - engine
     - a refilled record waits in the fill register, with ``fill_mask`` and ``fill_tag``
   * - ``fill_grant``
     - ring
     - the fill write was granted at the end of this cycle; the fill register holds its words for
       three more cycles
   * - ``fill_enable``
     - ring
     - the launch queue is not full, so a fill request may be issued
   * - ``spilled_count``
     - engine
     - records captured and not yet written back
   * - ``spill_busy``
     - engine
     - any record or LSU transaction in the engine

``spill_room`` is a one-cycle pulse, and the engine does not see the grant. A spill read granted in
a cycle with ``spill_room`` must reach ``spill_capture`` within six cycles, and the ring captures it
four cycles after the grant. Pulses are at least eight cycles apart, so a spill takes at most one
ring cycle in eight.

The staging SRAMs are addressed as {fill side, image buffer (3 bits), beat (2 bits)}, and word 3 of
each image is unused. Their single port is shared in the order fill-beat write, fill read, spill
readout, captured-record write.

Derived sizes
-------------

* Read latency: seven cycles from the request transfer to the earliest response transfer, against
  the specification's eight.
* Return buffer and credits: eight, from the seven cycles that a credit is in use.
* Launch queue: four words including the output register. A launch word reaches the queue one cycle
  after its grant, so four words keep one launch per cycle going with a dispatcher that is always
  ready, and the drain check of the ring model needs more than one.
* Fill reserve: four slots. The model checks show that without a reserve a spilled record can find
  no slot once producers take the freed ones, and that one slot is enough for progress. Four lets
  refills land back to back while consumers free slots, at a cost of four slots of ring depth
  while anything is spilled.
* Staging buffer: 64 words of 512 bits, eight spill images and eight fill images of four words.
* Staging FIFO: ``STAGE_DEPTH`` is 8, the deepest that the plan allows. The first synthesis gave
  12,904 slice cells at depth 4 and 14,470 at depth 8 (each entry adds about 420 cells), so no
  legal depth comes near the planned 22,000. We keep 8, which comes nearest and absorbs the longest
  producer burst while reads hold the ring, and report the slice at about 15,000 placed cells.

Port budgets
------------

The top's budgets count from the mean clock arrival at the registers. The slice's budgets follow
from them and from the north-band crossing. All figures are in ps of the 1,000 ps period, with 30 ps
of setup uncertainty. "Slice keeps" is what is left inside the slice.

.. list-table::
   :header-rows: 1

   * - slice ports
     - edge
     - outside delay
     - slice keeps
     - derivation
   * - ``prod_data`` in, ``cons_data`` and ``cons_error`` out
     - north
     - 420
     - 550
     - the top's 400 plus 20 for the port buffer and the north-band stub
   * - ``cmd_*``, ``rst_n``, ``cons_ready`` in, ``stat_*`` out
     - north
     - 600
     - 370
     - the top's clock-to-output and a crossing of about 300 um of north band, about 200 ps
       repeated at the slow corner
   * - ``spine_fill`` in
     - inner
     - 460, at least 50
     - 510
     - top 250, feedthrough 190, channel 20, own slice 510, uncertainty 30
   * - ``spine_spill`` out
     - inner
     - 420
     - 550
     - the outer slice's path through its neighbour sets the split below
   * - ``feed_fill_in`` to ``feed_fill_out``
     - inner, outer
     - 250 (at least 50) and 530
     - 190 through
     - top 250, feedthrough 190, channel 20, own slice 510, uncertainty 30
   * - ``feed_spill_in`` to ``feed_spill_out``
     - outer, inner
     - 570 and 200
     - 200 through
     - own slice 550, channel 20, feedthrough 200, top 200, uncertainty 30
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - south
     - 470
     - 
     - the top's 450 plus a 20 ps stub; timed at 10 ns in shift mode

The top therefore reaches the inner slices' spine pins within 250 ps of its fill register and
captures their spill feedthrough outputs within 200 ps. The spill side first gave both the
feedthrough and the top 150 and 250 like the fill side. The first routed slice crossed in 167 to
184 ps at SS (sign-off's slack check, -34 ps on 116 outputs), while the globally routed top of the
second strip run captured the outer slices' spill within about 100 ps of the inner slice's pin,
with 117 ps of slack on that path through the slices' timing views (runs/slice_signoff.rst,
"Spill budget"), so 50 ps of the top's share moved to the feedthrough. The fill side keeps its
split: there the top's own launch takes most of its 250 ps.

The fill side moved 40 ps from the slice's own share to the feedthrough for the seventh slice
build. The sixth build's four repeaters crossed in 179 ps at SS against 150 (the wires between them
detour where the spine pins crowd M6 near the inner edge), while its own fill path from
``spine_fill`` to the stores had about 30 ps to spare behind 313 ps (SS) of hold buffers that a
0 ps hold budget put at every store input. The top's fill registers reach the slices' fill inputs
well after the mean clock arrival: at the fast corner the seventh strip held the inner slices'
``spine_fill`` pins with 77 ps or more of hold slack through the slice's timing view, and the outer
slices' pins come through a feedthrough as well. So ``spine_fill`` and ``feed_fill_in`` now carry a
minimum input delay of 50 ps, the slice's hold buffers at the store inputs cover only the rest,
and the slow corner's fill path keeps its time with 510 ps. The top's sign-off checks the 50 ps
through the slices' timing views, and flat timing checks the whole path. Each feedthrough bit now
has three repeaters between its entry and exit buffers, at a quarter, half and three quarters of
the way, which in the store band are the rows between the four store pairs; with two, a store-band
bit's middle wire ran 74 um. The seventh build's sign-off met the fill feedthrough with 6.0 ps to
spare (runs/slice_signoff.rst, "Seventh slice build").

The slice's inputs are driven by the top over long wires, so their edge is part of the budget. The
seventh strip had no bound on it and reached 738 ps at ``spine_fill`` and 615 ps at
``cmd_read_mask`` (SS), and flat timing missed setup by 87.3 ps inside ``u_slice2`` where the
slice's own run had assumed a BUFx4 beside the pin. We now bound it at the top:

* every slice input but the clock carries an 80 ps ``max_transition`` in the slice's timing views,
  so the top's repair buffers each net into a slice to that edge and its sign-off checks it;
* the slow and typical timing views are written with 80 ps edges at those inputs, so their setup
  includes the slower first stage inside the slice, and the fast view with ideal edges, which is
  the worst case for hold;
* the slice's own constraints keep the BUFx4 driver, whose edge reaches 80 ps at about 20 fF. A
  weaker driving cell was tried (an INVxp33 on the data and command inputs, trial slice build of
  this session): it adds its own delay to every input budget, 40 ps on the fill feedthrough, which
  missed by 30.9 ps at global routing for that reason alone, and sign-off requires a driving cell
  on every input, which OpenSTA prefers over ``set_input_transition``.

Floorplan
---------

The strip holds, west to east, ``u_slice0``, ``u_slice1``, the top region, ``u_slice2`` and
``u_slice3``. The top region sits in the middle so that no slice is more than one slice away from
it. ``u_slice2`` and ``u_slice3`` are placed MY, so every slice faces the top region with its inner
(east in its own frame) edge.

The slice die is 167.4 x 85.32 um (core 166.32 x 84.24 um), the outline that 52% utilization gives
for the frozen RTL: the routed slice holds about 7,300 um2 of stores, logic and taps, and the die
stays under the 14,300 um2 of the outline goal. Earlier builds stood at 148.5 um and routed at
58.3%. At placement the slice is at about 46%, since the tree, hold and repair buffers add about
13% of the placed area. The eight lane stores (8.93 x 42 um) stand in a row along the south edge
as four facing pairs, west store MY and east store R0, around a 14 um pin channel that holds the lane store data registers and hold
buffers, since every fakeram signal pin is on its left long side on M4. Neighbouring pairs stand
6 um apart, back to back, which leaves 4 um of rows between their keep-outs for the repeaters of
the feedthrough bits that cross the store row. The row leaves 8.4 um at the outer (west) end and
12.5 um at the inner end, where the inner-edge pins beside the east store climb to M5 and M6.
Store ``j`` sits in position ``j`` from the west. The write path, staging FIFO, expansion and return buffer fill the area between the
stores and the north edge, so north-edge data never crosses a macro. Each store has a 1 um
keep-out, and soft blockages keep global placement out of the top 10 um of each pin channel and
out of the inner end beside the stores.

The strip is 879.34 x 98.82 um, 8.9:1, longer than the 6:1 of the first estimate because the
slices stand at their 52% outline and the height stays under two bump pitches (100 um). The slices
stand 3.07 um above the south edge under a 10.43 um north band, and the outer slices 3.456 um in
from the die's ends, where their tied-off outer feedthrough pins need room for tie cells and
wires. ``u_slice0`` and ``u_slice1`` stand on a 0.192 um grid that puts every pin on a top routing
track. Mirroring moves a north pin to the slice's width less its offset, so ``u_slice2`` and
``u_slice3`` stand a fraction of a track off the M5 track pitch to keep their north pins on the
top's M5 tracks. Channels between neighbours are
about 8.1 um. The inner channels' rows join the spine columns beside the descriptor and the east
staging SRAM. The outer channels (between ``u_slice0`` and ``u_slice1``, and between ``u_slice2``
and ``u_slice3``) keep 6 um rows under soft blockages for the buffer that each fill spine bit
needs between the inner slice's feedthrough output and the outer slice's 37 fF spine input, and
for the ties of unused pins there; without them those buffers stood 170 um away. A net that
would cross a slice from the south margin to the north band has its driver moved into the
nearer corridor, since the slices leave no track for it (flow/wfb_top/bands.tcl). The strip's
area stays under the 88,000 um2 of its outline goal. The top region is about 170 um wide, wider
than planned because the top synthesized to about 28,700 cells against the
estimate of 15,000. From west to east it holds the descriptor (pins facing east) against the south
edge, the staging SRAM for bits 255:0 (MY), a 30 um register channel and the staging SRAM for bits
511:256 (R0), with 1 um keep-outs. The staging pair's north edges are level with the slices', so
the north band runs on over them, and rows reach below the pair from the descriptor to the east
spine column, over the LSU data pins. The register channel takes both staging SRAMs' 1,040 signal
pins and opens south onto those rows, which hold the LSU registers beside their pins. Until the
fifteenth strip the pair stood against the south edge over the LSU data pins: those nets crossed
the SRAMs on M6, the only horizontal layer above a fakeram, to the channel, which also held the
fill and spill registers and a third of the hold repair's delay cells, and global routing after
hold repair did not converge (runs/top_route.rst, "Fifteenth strip, global route with 5% of M6 in
reserve"). The top's global route keeps 5% of M6's tracks in reserve where the other layers keep
10 to 30%, since M6 is also the only horizontal layer over the staging pair for the north band's
wires.

Slice pins by edge:

* north: ``prod_data``, ``cons_data`` and ``cons_error`` in lane order above their lanes; the
  command and status buses, ``rst_n`` and ``cons_ready`` at the inner end;
* inner: ``spine_fill``, ``spine_spill``, ``feed_fill_in``, ``feed_spill_out``, on M4 and M6;
* outer: ``feed_fill_out`` and ``feed_spill_in``, each bit on the same track as its partner at the
  inner edge, so the nets between neighbours cross the channel straight;
* south: scan.

At the top, data and error pins sit on M5 straight above the slice pins, so above the mirrored
``u_slice2`` and ``u_slice3`` the lanes run east to west. LSU data pins run along the south edge
below the staging pair, LSU control and addresses, ``test_mode``, ``scan_en`` and the top's scan
chains further west under the top region, and each slice's scan pins below it. Launch and register
port pins are on the west edge within the north band's height.

Track counts. The inner edge carries 1,088 pins. M4 and M6 give 1,771 and 1,328 tracks over the
85 um edge, less the M6 straps, so the pins take about a third of them. The feedthrough takes 544
horizontal tracks across each slice, about a fifth of the M4 and M6 tracks. The north band (10 um)
carries the top's east-west wires: the command bus (about 35 bits), the status buses (17 bits a
slice), ``cons_ready``, reset, the clock trunk, and the launch and register port signals between
the west edge and the top region (141 bits), about 250 in all against about 600 horizontal tracks
on M2, M4 and M6. The 2,048 north data bits cross the band as vertical stubs on M5 and M7.

Power and drop shares
---------------------

The specification allows 3% static drop per rail at 1.25 times the power-virus power, which is
2.4% at the virus power that sign-off simulates. We give 1.9% to the top (bumps to slice pins and
the top's own cells) and 0.5% to the slice (its pins to its cells). The macro estimates are each
macro's whole power (1.0 mW for each lane store, 1.6 mW for the descriptor, 2.4 mW for each staging
SRAM, 38.4 mW in all). The flow and sign-off read run-time copies of the three fakeram Liberty
files with the internal power removed, so the estimates are not added to the kit's clock-pin
energy.

The slice grid is the M1 and M2 rails with M5 straps every 2.7 um and M6 straps every 5.4 um,
which take 12% of the M5 tracks and 12% of the M6 tracks; its supply pins are the M6 straps. Most
of the slice's own drop is in the rails between their taps on the M5 straps, so the M5 pitch sets
it (runs/power_virus.rst). The top grid has M7 straps over the whole die, M8 straps and M9 straps.
Bumps sit in two rows 25 um above and below the strip's centre line; VDD and VSS columns alternate
every 25 um from x = 14.67 um, VDD first (35 columns), both bumps of a column are of one net, and
each column has four M9 straps of its own net under both bumps, 1.6 um wide at a 4.0 um pitch,
since the rule deck allows M9 at most 2 um wide. M7 straps are 0.544 um wide at 10.8 um per net,
and M8 straps 1.6 um wide at 5.4 um per net, since M8 carries nothing else and the grid generator
allows it at most 2 um wide. The top also has M5 and M6 straps outside the slices, M5 every 2.7 um
as in the slice. Sign-off feeds the drop analysis at the M9 strap points under a 15 um square pad
at each bump.

Sign-off's drop analysis (OpenROAD's ``analyze_power_grid``) gives each instance one node, tied to
the centre of each of its supply pin shapes, and draws the instance's whole current there. The
slice's supply pins are full-width M6 straps, so at the top each slice draws its 30 to 50 mA at
the 16 strap midpoints on its centre line, and most of the top's figure is the few microns of M6
between those points and the nearest M7 vias. Sign-off's drop item at the top therefore stays open
as a fault of the tool, and our check ``strip-ir`` stands in for it against the same 1.9%. It
repeats the analysis with sign-off's database, instance powers and bump feed points and the kit's
layer resistances, but sets each slice to no power and draws the slice's power through small
placeholder loads on its M6 pin straps. There is one load at each M5 to M6 via of the slice's
drop run, which is fed at those straps, and each load takes the share of the slice's power that
its via carries. Without the loads the check gives sign-off's figure to within 0.02 mV. On the
seventh strip's top sign-off (workload power, 100.1 mW) the worst drop falls from 1.57% (VDD) and
1.76% (VSS) to 0.69% and 0.60%, on the top's macro clock buffers at x = 424.7 um, and the slices'
straps reach at most 0.38% and 0.40%. The via shares of that run come from the virus run of
another slice build of the same size, so these figures are estimates.

Hot spots and the drop ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The seventh slice build's sign-off map of the virus (36.1 mW) has its worst pins at 2.367 mV on
VDD and 2.099 mV on VSS (0.338% and 0.300%). Every pin over 1 mV lies within 3 um of a buffer or a
dummy load of the clock tree. We call a hot spot a group of pins at or over 1.4 mV, which is 0.2%
of the supply and about the map's 99.9th percentile (1.46 mV on either rail). There are ten:

.. list-table::
   :header-rows: 1

   * - place (um)
     - worst drop (mV)
     - what sits there
   * - x 75.6 to 81.1, y 44.0 to 44.6
     - 2.367 VDD, 1.859 VSS
     - level-two buffers (BUFx12f) of the staging FIFO's eight entry trees, west half
   * - x 111.4 to 119.8, y 50.2 to 54.0
     - 2.099 VSS, 1.886 VDD
     - the same, east half, and the read lane 3 and 5 clock buffers
   * - x 42.9 to 47.4, y 66.4
     - 1.920 VSS
     - level-two buffers of the return buffer's entry trees, west
   * - x 116.5 to 122.2, y 70.7 to 71.6
     - 1.695 VSS, 1.688 VDD
     - level-two and leaf buffers of the return buffer's entry trees, east
   * - x 56.8 to 57.7, y 23.0
     - 1.563 VDD
     - a read clock buffer of store 0, pin channel of stores 2 and 3
   * - x 94.6 to 95.2, y 21.3 to 23.2
     - 1.548 VDD, 1.468 VSS
     - FIFO leaf and balance buffers, pin channel of stores 4 and 5
   * - x 106.2 to 106.5, y 42.1
     - 1.482 VSS
     - ``clkbuf_macro_5``, the clock buffer of store 5
   * - x 132.5 to 132.8, y 25.9
     - 1.479 VSS
     - read clock buffers of store 3, pin channel of stores 6 and 7
   * - x 79.7 to 80.2, y 38.6 to 39.2
     - 1.468 VDD
     - FIFO balance and level-two buffers between stores 3 and 4
   * - x 77.4, y 47.5
     - 1.412 VSS
     - two FIFO level-two buffers north of the first spot

The other stores' clock buffers reach 1.12 to 1.38 mV. ``make eco-slice`` (eco/slice_ir.tcl)
clears the spots on a copy of the closed database, with the map and parasitics of its sign-off run:

* Straps. Two M5 straps of each net go into every gap of the grid's strap pairs over a spot,
  between the M6 pin straps around it, with an M5 to M6 via at each pin strap and a stack of the
  grid's own vias down to each rail of their net. A local M6 strap does nothing here, since only
  the pin straps are fed (one over the worst spot left it at 2.367 mV). No routed M5 track over a
  spot is free for a strap's length, so each strap takes the track that displaces the fewest nets
  for each rail of the spot's rows that it reaches, and those nets are routed again.
* Moves. A clock buffer of a spot whose sink pins lie 5.4 um away or more moves toward them by
  5.4 um, or half the way, and on until it stands 2.7 um from every other clock cell there. Only
  the moved cells are legalized.
* Repair. A post-route round on sign-off's parasitics, with placement estimates for the nets of
  moved and repaired cells, routes only the touched nets again.

The goal follows from the map: no pin may stay at hot-spot level, so signoff/wfb_slice_eco.toml
holds ``ir_drop_pct`` to at most 0.2 beside the slice's limits. The ECO works on every group from
1.3 mV up (28 groups), since the clusters just under 1.4 mV would otherwise set its worst drop
within 1% of the goal. The ``[frozen]`` table keeps ports, pins, outline, logic, placement and
clock tree but for the 28 cells that the ECO moves, and the layers M7 to M9.

With the straps and vias alone (``make eco-slice ECO_LAST_STEP=straps`` on a copy of the seventh
build: 113 straps, 254 M5 to M6 vias, 559 stacks, 1,200 nets displaced, 130 of them clock nets),
our drop run at sign-off's instance powers, which reproduces sign-off's map of the closed slice to
within 1 uV, reads 1.224 mV on VDD and 1.276 mV on VSS (0.175% and 0.182%). Every hot spot is at
1.147 mV or less, and the worst pins are now clock leaf buffers under 1.3 mV that the ECO leaves
alone. The router's checker finds no marker in the areas that the closed database does not have.

The whole ECO then ran once on a copy of the seventh build (``make eco-slice``, 4 threads). Its
first try stopped in the repair on ``EST-0104 inconsistent parasitics state``: the timer held
sign-off's parasitics with estimates of the moved cells' nets, which the resizer refuses. The ECO
now repairs only when the moves cost slack, on placement estimates of every net; on this build they
did not (setup +6.1 ps, hold +5.5 ps after the 28 moves, estimated). 1,223 nets were routed again.
Detailed routing came down from 13,564 violations after its first pass to 62 after the 11th and 14
after the 16th and 17th, at about 4 to 8 minutes a pass, and was stopped in its 18th pass.

The ECO's detailed routing now stops after 20 passes, takes the wires off the nets that the
router's report names and calls the router again, up to twice, with the rest of the design
fixed. Its second whole run (8 threads) went from 14,406 violations after the first pass to 14
after the 15th to 18th and 5 after the 19th and 20th (the same course as the first run); the
report named three nets, whose wires were taken off. The second call's first pass covered the
whole die again (14 minutes, 58 violations), and after its 20 passes the same 5 violations stood
on the same three nets: M3 shorts and spacing between ``net5669``, ``net4029`` and ``_03267_`` and
VDD or VSS at x 81.7 um, y 43.5 um and x 118.2 um, y 49.9 um. The supply reaches M3 only in via
stacks, so the likely cause is a stack of the ECO's standing where those nets reach their pins;
whether the stacks there are the ECO's own was not read, since the run was stopped in its third
call and left no database. Routing the named nets again cannot clear such a conflict, so before
the named nets are routed again the ECO now takes out each of its own new stacks of the supply
that a violation names, within 0.3 um of it, with all three of its vias. In its third whole run
(8 threads) the first call ended at the same 5 violations after 20 passes, and 9 vias, three
stacks, stood within that distance and were taken out, which shows that the conflicting stacks
were the ECO's own. The second call's first pass again covered the whole die (58 violations),
and its next four passes left 20, 22, 18 and 18; the run was stopped there, so the ECO has not yet
produced a routed database, nor a drop map after it. Keeping the stacks clear of pin access from the start would
spare the second call.

Clocks, resets and test
-----------------------

``clk`` enters on the north edge above the top region and ``reg_clk`` on the west edge. The
``clk`` tree is balanced across the hierarchy, counting the slices' registers and lane stores, to
the specification's 100 ps of skew.

Inside the slice the tree builder puts the 31 clock gates on one tree and the free flops on another
from the same root, and each gate drives a subtree of its own. A gate's clock pin therefore arrives
140 to 250 ps ahead of the flops, at about 320 ps, so no gate enable may depend on a late input
such as ``cons_ready``. The return buffer's entry gates open on every push to the write slot for
that reason, and its head register loads through a data enable. The lane stores are taken off the
clock net while the tree is built. Each then gets a buffer of its own beside its clock pin, fed two
levels above the nearest leaf buffer, which clocks it among the flops that feed it (see the slice
clock run). The stores need 50 ps of hold at their inputs, which hold repair adds. After the
builder the slice's leaves are repaired and balanced as the top's are (below): a register more
than 30 um from its leaf buffer gets a leaf buffer of its own, a register that hangs on a tree net
above the leaves gets one too, so that it can be padded alone, and every leaf is padded toward the
latest leaf's mean arrival. The sixth build's registers spanned 94.1 ps at SS after routing, nearly
all of the strip's 100 ps; on the seventh build's placement estimate the balance took the span
from 43.7 ps to 28.9 ps.

At the top the tree builder gets only the top's registers and gates, and its own latency balance,
which pads the registers' tree with delay buffers to match the gates' subtrees, is turned off
(``-no_insertion_delay``): with it, and with the leaf balance after it, one register's clock path
on the twelfth strip passed 7 of the builder's delay buffers and 9 pads, and on the fourteenth
strip the port budgets' reference register passed 10 (231.7 ps). ``-delay_buffer_derate 0``,
tried first, left those buffers in (30 on the thirteenth strip, 55 on the fourteenth). Registers
that share a net with a clock gate or a lower tree net get a leaf buffer of their own, as in the
slice, so that the leaf balance can pad them. It
balances the gates' subtrees against each other only coarsely: on the third strip the top's
registers were clocked from 488 to 683 ps, and three leaves of one fill gate reached registers up
to 99 um away. After
the builder, a register more than 30 um from its leaf buffer gets a leaf buffer of its own beside
it, fed in parallel with the old one, and every leaf is padded with delay buffers (about 30 ps
each at the slow corner) up to the latest leaf's mean arrival, the pads placed as high in the tree
as the leaves below allow. Before that, every tree net above the leaves whose buffer stands more
than 50 um from one of its loads gets a repeater at its loads' centre, since a long wire's delay
does not follow the corner as a buffer's does. Halfway repeaters toward far groups of loads,
repeated in rounds, were tried on the tenth to twelfth strips and dropped: they left chains of
repeaters 20 to 40 um apart, nine of them on the path to the twelfth strip's latest gate, and
each stage adds to the derated part of the clock paths that hold repair must cover. The clock wires are estimated with M3's resistance
and capacitance there. Each of the three SRAMs then gets a BUFx12f beside its clock pin, fed from the input net
of the nearest leaf buffer that is reached from the root through buffers only (never behind a
clock gate), or from a net further up the tree, until the pin arrives at least 60 ps ahead of
that leaf's registers at the slow corner, which gives the SRAM inputs their 50 ps of hold. Placement estimates of the clock
wires follow the routed ones poorly (runs/top_clock.rst), so after global routing the leaves are
balanced again on the global route's parasitics, once clock buffers over the slew limit have been
made larger: pads are added in front of early leaves and taken out of the chains of late ones, to
the latest leaf's mean less half a pad (at most 120 ps after the register-weighted median). A
median target left the ninth strip's fill input subtree, whose leaves had no pads, 75 to 90 ps
late, and the hold repair then put about 3,500 delay cells into the staging area. Then the
slices' trunks are padded or shortened to the top's mean, and each SRAM clock pin is padded to
15 ps ahead of that mean (midway arrivals). Hold is repaired after that, with the clock nets' global-route parasitics
read over a placement estimate of the data nets, and the design is then routed globally from the
start. That route moves the clock nets' wires, so the leaves, trunks and SRAMs are balanced once
more on it, hold is repaired again the same way with the new cells routed incrementally, and slew
and setup are repaired last. After detailed routing, the finishing stage times the routed top on its own extraction,
moves each slice toward the middle of the top's registers' span by swapping its trunk's cells
between threshold flavours as far as the hold slack into the slice allows, and makes the cells of
hold-missing paths the slower flavour where setup allows; neither needs a new route. Each slice gets a repeated trunk from the clock port along the north band to
its ``clk`` pin, with a buffer every 60 um. The slice's abstract records its own insertion delay
(the mean latency from ``clk`` to its registers at the slow corner). The clock script pads the
shorter trunks to the longest one, and then delays either the trunks or the top's tree at its
root, so that the slices' registers and the top's registers have the same mean latency. The
balance is made at the slow corner only. At the top, the HB delay cells serve hold repair only:
the resizer would otherwise take them for port and repair buffers, and slew repair follows each
hold repair. Each reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain. Flops are reset synchronously, because the ASAP7 scan
flops have no asynchronous reset, and the asynchronously asserted synchronizer output also forces
every ready and valid output of its domain low. The slices take the top's synchronized reset as a
synchronous input. The register port's ``reg_clk`` side is reset by ``reg_rst_n`` alone, so it
keeps its handshake through a core reset. It takes a copy of ``rst_n`` through a reset
synchronizer of its own and ignores any acknowledge while that copy is asserted, because such an
acknowledge answers an access that the reset has undone, and the core then performs the access
again.

Every flop is on a scan chain except the synchronizer and reset synchronizer stages. Each slice has
eight chains, the top eight on ``clk`` and one on ``reg_clk``. Chains are stitched after global
placement, each through one eighth of its domain's flops from west to east. Within that stripe a
chain takes the flops of one clock gate after another and snakes through each group in 2 um
columns, so that neighbours on a chain mostly share a branch of the tree and the shift paths need
little hold repair. The scan flop (SDFH) has only an
inverted output, so chains invert. Clock gates are ICG cells whose test enable is ``test_mode``.
In ``shift`` both clocks run at 10 ns.

Protocol model checking
-----------------------

We model-checked slot allocation, launch, spill and fill before the spill and fill RTL was
written, with two Murphi models that ``make model`` runs with rumur.

* ``model/protocol.m`` has the producer, the buffer, the dispatcher, two consumers and the LSU
  exchanging messages. A message that the receiving state does not expect is an error.
* ``model/ring.m`` steps the top's ring arbiter and its tables one cycle at a time: slot states,
  allocation and launch pointers, staging FIFO, mask and tag FIFO, launch queue, spill images and
  fill register, with only the stalls and bypasses stated here.

Both use four slots, a fill reserve of one and two spill images, the smallest size at which the
requests collide. They check slot ownership, the record that each consumer reads, launch in arrival
order with spilled records first, and that the buffer can always drain. The ring model also checks
that no record is launched, read or spilled before its ring write, that a queued record is never
spilled, that the out-of-order frees of the wraparound case keep arrival order, and that a backlog
left by a dispatcher stall drains.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time (2 threads)
   * - ``protocol.m``
     - 3,534,536
     - 114 s
   * - ``ring.m``
     - 271,071
     - 54 s

The models found two faults in the protocol as first written, and the rules above include the
fixes.

* A fill write could take the free slot that a producer transfer was given at the same edge. A
  fill now takes any free slot but that one. The reserve guarantees that one exists, because a
  producer is only accepted while more than the reserve is free.
* With a short spill delay the trigger kept sending the oldest waiting record through memory while
  the dispatcher was taking launches, so the ring never returned to one access per record. A spill
  now starts only while the launch queue is full.

They also showed that a launch fetch must rank above the staging write: with the opposite order the
backlog does not drain while producers are busy. A read of a slot that is not queued takes its ring
grant and changes nothing. Each counterexample is a bench case.

The models leave out reset, BIST, the register port, data and parity, read latency and credits,
and changes of ``SPILL_EN`` during a run. Ring accesses take effect at their grant, which holds
because every access reaches the lane stores at the same stage. The drain property was checked
with an LSU that answers every cycle, and we take as given that ``rst_n`` also cancels the LSU's
outstanding transactions.

Verification
------------

The self-checking testbench (``tb/``) drives ``wfb_top`` from agents for the producer, consumers,
dispatcher, load-store unit with its memory, and register master. A scoreboard samples every port
and checks it against the record-level reference model (``model/wfb_model.sv``), which was written
from the interface note and not from the RTL. The same bench tests the slices where they stand.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - 2,000 saturated cycles with every lane written and read on alternate cycles
       (``ring_records_per_kcycle``), with spilling enabled and the dispatcher always ready
   * - ``test=virus``
     - the power virus below with every clock gate open, whose window (``power_from_ns`` to
       ``power_to_ns``) is the one that sign-off's power and drop analysis read, then a core reset
       and 64 checked records
   * - ``test=latency``
     - uncontended reads, ``read_latency_cycles``
   * - ``test=spill``
     - long dispatcher stall with back-pressure on every port, more spills than the fill reserve,
       a launch word held across the trigger, the 64-image limit, fills beside producer transfers,
       the spill loop and the backlog drain of the model checks, a refill that waits with its
       beats held until a read frees a slot, which then takes exactly that slot, and refills
       written while batches of producer records wait on the ring write port behind reads, so
       that the refill's lowest-free-slot search meets pending slots (slots 0 to 94)
   * - ``test=bist``
     - BIST of all 35 macros through the register port, refused starts with traffic, spilled
       records and outstanding LSU work, and the exact BIST length of 2,570 cycles
   * - ``test=registers``
     - every register, spill base writes ignored while enabled or busy, LSU protocol errors
   * - ``test=parity``
     - injection, detection, log and counter, through spill and refill, and injection during a
       producer stream
   * - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
     - each reset alone in mid-traffic and with held responses, an access in the first cycle after
       each, both at their minimum lengths from a random start, and ``rst_n`` in each cycle of a
       register transfer
   * - ``test=read_before_queue``
     - with every other slot holding a launched record, reads of the only free slot one, two and
       three edges after a producer record takes it, and of a refill's slot from one edge before
       to two edges after its fill write (the read one edge after the producer transfer and the
       read at the fill write's edge are bad), then random phases with reads of unannounced slots
   * - ``test=reset_register_replay``
     - a ``SPILL_DELAY`` write held 4 to 11 ``reg_clk`` cycles after ``reg_ack`` with the pins
       moved to another access, and ``rst_n`` for 16.2 cycles from before ``reg_ack`` to after it;
       the write is performed once after the reset exactly when ``reg_ack`` had not risen, and the
       moved pins are never performed
   * - ``test=random`` (two seeds)
     - random traffic and back-pressure, bad reads, out-of-order frees, the wraparound case, reads
       every cycle while producers write, allocation after a wrap through every slot, and (even
       seeds) allocation with the pointer below the launch pointer in slot number, each slot of
       1 to 255 freed in turn inside and above the search range

A run may name several tests, with a drain and a register check between them, so that sign-off's
twelve runs hold ``latency`` with ``registers`` and ``reset_reg`` with ``reset_both``. Every run
also checks at the ports that a good response returns a record accepted at least two edges before
its request, whose launch word entered the launch queue no later than the request, and that
``reg_ack`` rises only with ``reg_req`` high, once a request, falls only after ``reg_req`` falls,
and does not rise during a core reset that began before the access was acknowledged.

Power virus
~~~~~~~~~~~

The specification's virus writes and reads every lane on alternate cycles with toggling data,
keeps both staging SRAMs active and holds every clock gate open, all at the same time.
``test=virus`` first runs 900 checked cycles with spills, which leave about 250 launched records
for the consumer. It then holds ``test_mode`` high and ``scan_en`` low for a window of 2,000
cycles, in which

* producer records are offered at even cycles and reads requested at odd ones, in launch order;
* every record has all 32 lanes, and its data is the complement of the previous record's but for
  one lane;
* the dispatcher stalls for 90 cycles in every 200, so records spill and refill;
* the load-store unit takes every spill beat at once and returns fill beats within a cycle.

Sign-off's power and drop analysis read exactly this window (``power_from_ns`` to
``power_to_ns``).

The clock gates are the only load enables of their registers, so with ``test_mode`` high every
gated register reloads at each edge. Launch words held through a stall, the return buffer's mask
and tag, and filled records are overwritten, and a producer record whose ring write waits a cycle
behind a spill, fill or launch fetch is written to the next candidate slot while its own slot stays
pending. The scoreboard's data and order checks are therefore off for the window alone, and the
bench counts the conditions at the ports instead. A core reset ends the window, and 64 records
written and read with the gates closed are checked after it.

The figures are from the run ``test=virus,seed=1`` of ``signoff run signoff/wfb_top.toml --only
bench``. The bench fails below each minimum, which lies about 10% under the figure.

.. list-table::
   :header-rows: 1

   * - in the window of 2,000 cycles
     - measured
     - minimum
   * - edges with ``test_mode`` high and ``scan_en`` low
     - 2,000
     - 2,000
   * - producer records, all with 32 lanes
     - 670
     - 600
   * - reads
     - 710
     - 630
   * - edges with a write and a read, or with the same handshake as the edge before
     - 51
     - at most 60
   * - spill beats sent and fill beats taken
     - 108 and 107
     - 100 each
   * - data bits changed from one record to the next, written and read
     - 1,007 and 896 of 1,024
     - 920 and 800
   * - bits changed from one load-store beat to the next, low and high staging SRAM
     - 124 and 125 of 256
     - 64

The window falls short of the specification's virus. Spill and fill traffic needs dispatcher
stalls and ring cycles, and with the gates open both cost ring traffic: launches stop in a stall,
and each delayed ring write loses a record. Writes and reads reach about two thirds of the
alternate-cycle rate, and 73 of the 710 responses carry error bits. Longer stalls give more
beats and fewer reads, and without stalls no record spills at all. The 90-cycle stall gives about
110 load-store beats per 1,000 cycles. A virus that
meets all three conditions at once needs a load enable on the gated registers beside the gate.
Until then the drop target is judged on this lighter window at both levels, and it is listed as
open with these counts.

Beside the sign-off command, ``make signoff`` runs our own checks on the final databases and
netlists:

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``scan-sim-slice``, ``scan-sim-top``
     - every chain traced from ``scan_out`` back to its own ``scan_in`` in the netlist, every scan
       flop on exactly one chain and off it only the synchronizer stages, and a Verilator shift of
       all chains at 10 ns with random functional inputs, each output bit equal to the input of
       exactly the chain's length earlier with the chain's polarity
   * - ``xprop-sim``
     - Icarus, four-state, from an all-X start: after both resets at their minimum lengths, and
       in a second run after a later ``rst_n`` alone with ``reg_rst_n`` high (a register read
       raised in that reset answered after it), every ready, valid and acknowledge output is known
       in every cycle, and each payload is known while its valid is high, through spill, refill and
       reads
   * - ``flat-timing``
     - the top's netlist with each slice resolved to the slice's netlist and parasitics, setup and
       hold in both modes at SS and FF, one corner a session
   * - ``clock-skew``
     - the ``clk`` arrival at every register and SRAM clock pin across the hierarchy, at most
       100 ps, at each corner and mode
   * - ``layout-check``
     - slice utilization (52% +- 3), channels between slices (at most 10 um) and the SLVT share
       (at most 35%) from the final databases
   * - ``strip-ir``
     - the top's static drop of each rail with each slice's power spread over its pin straps, at
       most 1.9% of 0.7 V, on sign-off's database, power and feed points
   * - ``strip-drop``
     - the static drop of each rail over the whole strip, at most 2.4% of 0.7 V (3% at 1.25 times
       the power), and its map. Inside a slice the slice's own drop is added to the top's drop at
       the nearest load on that slice's pin straps in the ``strip-ir`` run

Each has a self-test target that feeds it a broken input and must see it fail. The reset run uses
the netlists, because Icarus does not finish elaborating the RTL (a function called from an
``always_comb`` in more than one instance keeps re-triggering itself). Our SDC does not limit slew
on clock paths beyond Liberty, which sign-off's ``electrical`` check covers, so there is no
separate clock slew script.

Two planted faults check the bench itself: a stuck bit in the staging SRAM model, which the BIST
run reports, and an unchecked parity half, which the injection run catches.

Known weaknesses. The slice's mutation check left three survivors, none of which shows at the top's
ports:

* 5, ``op_capture`` without its reset. The top clears its command register at the first edge of a
  reset, so the only operation that a slice can take in reset is the one at that edge, and the rest
  of the read pipeline, also in reset, drops its store read;
* 11, the bad-read term of lane 4's expansion select for its third store, because the top sends
  every bad read with a zero mask;
* 99, store 4's write enable on a ``WRITE``, because the words above a slice's active count carry
  no meaning.

The bench may not reach inside the design, so every run also drives a second copy of
``wfb_slice`` on its own command bus for its first 197 cycles and checks it against a reference of
the slice command interface above. The copy catches all three:

* a ``SPILL`` held on the bus through a reset must leave ``spine_spill`` as it was, since the store
  data registers load only at E+2 of an operation that was taken;
* bad reads with the masks ``FF`` shifted left by 0 to 7, which give every lane each rank that it
  can have, must return zero data and all errors;
* records written over the all-ones background must leave the stores at and above their active
  count holding ones.

The copy also writes both backgrounds and reads them back raw and through the compare, so the
slice's own check catches a background stuck at zero as well. With the copy, ``signoff run
signoff/wfb_slice.toml --only mutants`` catches 30 of 30 and 20 of 20.

The same run at the top catches 29 of 30 and 20 of 20. Its survivor 19 is ``u_slice2``'s
background stuck at zero. The top draws its mutants in one slice instance at a time, so the copy
does not carry them, and no test at the top's ports can catch this one from what the interface
note states. The background sets only the data of a ``BIST_WRITE`` and the value that the slice's
compare expects. On working memories the two still agree, so ``PASS`` is set and the fail
registers stay clear. The sequencer is in the top, so BIST still holds ``prod_ready`` low for its
exact length, and no register shows a background, a phase or a count of operations. A finished
BIST leaves zeros in every store either way. The all-ones background reaches a port only
when ``rst_n`` cuts BIST short while ``u_slice2`` holds ones in a slot's stores. A record later
written to that slot with fewer than eight active lanes in the slice then spills those ones as its
words above the active count. The interface note gives those words no meaning and does not say what
an interrupted BIST leaves in the stores, so the bench cannot expect them. The mutant needs a
faulty macro to show, and the bench cannot plant one inside the design. A lane data register clock
gate enable stuck at one, a survivor of earlier draws, changes only power. Every run passes with
it, the copy included.

Three earlier survivors are now caught: the fill slot search's found flag stuck at one, by the
refill case of ``test=spill``; the BIST controller's last-address compare with one address bit
inverted, by the exact BIST length that ``test=bist`` checks; and, at the top, bit 0 of one slot's
state stuck at zero in the ring's free-slot decode (survivor 31 at commit ``689b321``), by the
refills beside pending producer records in ``test=spill``. A pending slot lies between the launch
and allocation pointers, where the producer's allocation search never looks, so only the refill's
search for the lowest free slot can meet it. The case reaches slots 0 to 94, since the reads that
hold a batch back need held records above it.

Coverage at both levels is above 99% of lines and branches. The top misses only the BIST mismatch
branches of the descriptor and staging wrappers, which need a faulty macro, and the saturation of
the spill delay counter after 65,535 cycles.
