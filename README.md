# Yerupaja-WFB

Yerupaja-WFB is the wave forwarding buffer of a GPU shader core. It keeps up to 256 producer
records (32 lanes of 32 bits, a lane mask and a tag) in a ring, announces them to the dispatcher in
arrival order, returns each to the consumer wave that reads its slot, and spills the oldest waiting
records to memory when the dispatcher falls behind. It is built in ASAP7 at 1.0 GHz as four copies
of the bank-slice partition `wfb_slice` (eight lanes and eight 256x34 lane stores each) around the
top level `wfb_top` (ring control, descriptor SRAM, launch queue, spill and fill engine with two
64x256 staging SRAMs, BIST controller and register port).

![Routed wfb_top](runs/img/wfb_top_routed.png)

The routed strip `wfb_top` of the seventeenth strip run, on the mended RTL,
879.34 x 98.82 um (8.9:1), M2 to M7:
`u_slice0` to `u_slice3` (the slices as abstracts at their 52% outline of 167.4 x 85.32 um,
`u_slice2` and `u_slice3` mirrored) around the top region with the descriptor against the south
edge and the two staging SRAMs level with the slices' north edges. Its detailed routing ended with
no violation, and sign-off passes on drc, lvs, routing and skew but not on timing, slew and drop
(below). The routed slice is in runs/img/wfb_slice_routed.png and the virus drop over the whole
strip in runs/img/wfb_strip_ir_virus.png.

## Status

The RTL was frozen at commit `e12b575` and has changed since for two faults that tests found, both
in the top (runs/bench.rst): a read of a slot whose launch word was still being written into the
launch queue was served and freed the slot (commit `a1a8b4d`), and after a core reset the register
port took a `reg_req` still held from an acknowledged access as a new one (commits `a1a8b4d` and
`a74af75`). The bench's `test=read_before_queue` and `test=reset_register_replay`, and port checks
that run in every test, fail on the RTL before these commits and pass on this one. Later RTL
changes need a reason from a report, a review or a failing test, named in their commit.

The slice is **signed off**: `SIGNOFF PASS` with 28 checks on its seventh build after the routed
slew ECO, which is part of the slice's final stage (runs/slice_route.rst, "Routed slew ECO";
runs/slice_signoff.rst, "Seventh slice build with the routed slew ECO"). The slice's RTL did not
change. This commit's slice flow, run again from an empty build folder (runs/slice_route.rst,
"Seventh slice build from an empty build folder"), repeats that build's figures stage by stage,
and sign-off on it passes again with 29 checks (runs/slice_signoff.rst, same heading). Its drop
item passes on a virus window lighter than the specified virus (below), so the slice's drop is
not signed off at the specified condition.

The strip is **not signed off**. The seventeenth strip in the picture above is the mended RTL
laid out by this commit's top flow on the signed-off slice (runs/top_place.rst and
runs/top_route.rst, "Seventeenth strip"). Detailed routing ended with no violation after eight
passes, where the sixteenth strip stopped at 38: the top's M6 supply pieces now end at least
0.54 um from every slice, the tracks beside `reg_clk` stay free, and global routing leaves its last
congested tile to the detailed router instead of routing again from the start, which had moved the
balanced clock wires. `signoff run signoff/wfb_top.toml --record` on it (runs/top_signoff.rst,
"Seventeenth strip") passes drc, lvs, routing, equiv, gatesim with BIST, crossings, power, skew
and port skew, and hold at every corner. What it leaves open, each in signoff/pending:

* setup: -357.5 ps at SS, worst `launch_ready` into the launch queue's entry gate enables. The
  port's 550 ps count from the registers' mean clock arrival, the gates' clock pins come about
  220 ps before it, and the path crosses 350 um from the west edge, so the queue must answer
  `launch_ready` near that edge, a change to the RTL and the plan that has not been made. The
  other misses are within 49 ps: `cons_ready` into `u_slice0`, `prod_valid` into the ring's stage
  gates (also early gate clocks), and five register paths inside the top;
* slew: 79 pins at SS, 53 of them the slices' own 80 ps input limit on the feedthrough and fill
  inputs that the top drives across the channels; clock slew 83.5 ps at TT (limit 60 ps) on five
  registers of one fill gate's subtree, 21 to 25 um from their leaf buffers;
* drop: sign-off's drop item at the top stays open as a fault of the tool: its solver draws each
  hardened slice's whole current at the midpoints of the slice's M6 supply straps (2.438% VDD and
  1.923% VSS against 1.9%). Our check `make strip-ir` stands in for it and spreads that current
  over the straps: 0.664/0.626% at the top, and `make strip-drop` reads 0.808/0.780% over the whole
  strip against 2.4%. Every drop figure, at both levels, is taken on the `test=virus` window, which
  holds 670 producer records and 710 reads in 2,000 cycles where the specified virus has 1,000 of
  each, so the drop target is judged on a lighter workload than the specification's and stays
  open (`virus_window`).

Figures in the table come from these runs:

* slice: `signoff run signoff/wfb_slice.toml --record` at commit `fb7561f` on the seventh slice
  build repeated from an empty build folder (runs/slice_route.rst and runs/slice_signoff.rst,
  "Seventh slice build from an empty build folder"): `SIGNOFF PASS`, 29 checks;
* bench figures: `make ci` at this commit;
* top: `signoff run signoff/wfb_top.toml --record` at commit `e2741e8` on the seventeenth
  strip, built with this commit's flow (runs/top_route.rst and runs/top_signoff.rst, "Seventeenth
  strip"): `SIGNOFF OPEN`, 26 checks pass, and ir, slack, clocks and electrical are open;
* drop: that run's `ir` item, and `make strip-ir` and `make strip-drop` on it and the slice's
  sign-off run;
* own checks across the hierarchy (`make layout-check clock-skew flat-timing scan-sim-top
  xprop-sim`, the last with this commit's four-state bench) on the seventeenth strip and the seventh
  slice build.

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes on both levels' final netlists (gatesim) | seventeenth strip, seventh slice build |
| setup, both modes, SS | met | slice +6.1 ps (seventh build with the ECO, signed off again at `fb7561f`); top -357.5 ps (seventeenth strip, `launch_ready`); flat -368.2 ps at the top, -67.3 ps inside `u_slice0` | sign-off, `make flat-timing` |
| hold, both modes, FF | met | slice +5.5 ps (seventh build with the ECO, signed off again at `fb7561f`); top met at every corner (+0.02 ps at FF, seventeenth strip); flat -4.2 ps at FF inside `u_slice3` | sign-off, `make flat-timing` |
| slice utilization | 52% +- 3 | 53.2% routed (seventh build, flow report); 46.5% placed | flow report, `make slice-check` |
| slice outline | at most 14,300 um2 | 167.4 x 85.32 um, 14,283 um2 | flow settings |
| strip outline | at most 88,000 um2 | 879.34 x 98.82 um, 86,896 um2 (seventeenth strip, routed) | flow settings |
| channels between partitions | at most 10 um | 8.088 and 8.040 um routed (seventeenth strip) | `make layout-check` |
| SLVT share of cells | at most 35% | 16.7% of the strip's logic cells (seventeenth strip) | `make layout-check` |
| skew in the `clk` domain | at most 100 ps | 69.1 ps at SS, 58.6 ps at FF over 28,246 sinks (seventeenth strip) | `make clock-skew` |
| static IR drop at 1.25 times virus power | 3% per rail over the strip (1.9% top, 0.5% slice) | open: every figure here is on the `test=virus` window, which holds 670 producer records and 710 reads in 2,000 cycles where the specified virus has 1,000 of each (signoff/pending, `virus_window`). On that window: slice 0.337/0.301% (seventh build, signed off again at `fb7561f`); top 2.438/1.923% with each slice's current drawn at its strap midpoints (sign-off, seventeenth strip), 0.664/0.626% with it spread over the straps (`make strip-ir`); whole strip 0.808/0.780% at virus power, 1.010/0.975% at 1.25 times (`make strip-drop`, seventeenth strip) | sign-off `ir` (top: tool fault, open), `make strip-ir`, `make strip-drop` |
| scan shift through every chain | every chain shifts | top 41 chains and 28,284 flops pass (seventeenth strip), slice 8 chains and 5,545 flops pass (seventh slice build) | `make scan-sim-top scan-sim-slice` |
| control outputs known after reset | no X | pass after both resets at power-up and after a later core reset alone (seventeenth strip); both resets are needed at power-up since the register port mend | `make xprop-sim` |
| strip shape | about 6:1, under 100 um tall | 879.34 x 98.82 um, 8.9:1, because the slices stand at 52% and the height stays under two bump pitches | doc/plan.rst |

Closed: the specification, the design review table with rows for the first full pass's findings,
the Murphi models, the full-size RTL of both levels (frozen, with the read and register port mends
and their bench tests), the testbench and reference model with the power virus and a second slice
copy on its own command bus, SDC by level and mode, the slice signed off at its 52% outline with
the routed slew ECO in its flow, both levels through routing to GDS with the slice's abstract and
one timing view a corner, sign-off runs of both levels with every check, the scan shift and
four-state reset simulations, flat timing, skew, final-layout and whole-strip drop checks across
the hierarchy (each seen to fail on a broken input), the top's drop with the slices' current spread
over their straps (`make strip-ir`, standing in for sign-off's top drop item), `make signoff`,
`make handoff` with its views, and the integration notes (doc/integration.rst).

Open (each in signoff/pending with its figure, where sign-off judges it):

* the `launch_ready` path into the launch queue's entry gates (-357.5 ps at SS on the seventeenth
  strip's sign-off), which needs the queue to answer `launch_ready` near the west edge, a change
  to the RTL and the plan;
* the other setup misses of the seventeenth strip, within 49 ps (`cons_ready` into `u_slice0`,
  `prod_valid` into the ring's stage gates, five register paths in the top), and inside the outer
  slices in flat timing (-67.3 ps in `u_slice0`, hold -4.2 ps in `u_slice3`);
* slew: 79 pins at SS (53 of them the slices' 80 ps input limit on the inputs that the top drives
  across the channels) and the clock slew of five registers behind one fill gate (83.5 ps at TT
  against 60 ps);
* a repair stage on the routed top. Two scripts stand outside the flow and CI as the record of
  their trials: flow/wfb_top/hold_eco.tcl ran on the fourth strip (commit `c253bc1`) and stopped in
  detailed routing, and flow/wfb_top/route_eco.tcl chose its edits on the seventh strip, built with
  the flow of commit `2d41272` (setup -45.4 to -9.9 ps and hold -37.9 to +0.2 ps, estimated), but
  has not applied them. Neither has run on the seventeenth strip;
* the drop target, judged on a virus window with about two thirds of the specified virus's writes
  and reads, since the clock gates are their registers' only load enables (signoff/pending,
  `virus_window`; runs/power_virus.rst, "Window against the specified virus");
* sign-off's drop item at the top (a fault of the tool, above; `make strip-ir` stands in);
* the drop ECO of the hand-off: `make eco-slice` runs on the seventh slice build, which this
  commit's slice flow makes, and finds the slice's hot spots on the sign-off map; its straps and
  vias alone bring the worst pin from 2.367 to 1.276 mV on a copy; the whole ECO ran three times
  (28 clock cells moved, no repair needed, 1,223 nets routed again); its detailed routing reaches
  5 violations after 20 passes, all M3 conflicts between three signal nets and the supply, and the
  third run showed that three of the ECO's own new stacks stood there (9 vias within 0.3 um, now
  taken out before those nets are routed again); that run's second router call stood at 18
  violations after five passes and was stopped, so there is no routed ECO database or drop map
  after it yet (doc/plan.rst, "Hot spots and the drop ECO"); the top's ECO is not written;
* a signed-off hand-off: `make handoff` runs on the seventeenth strip, but that strip is not
  signed off;
* the top's mutant survivor 19 (`u_slice2`'s BIST background stuck at zero), which no behaviour
  that the interface note states shows at the top's ports (doc/plan.rst, known weaknesses); the
  top's mutants check passes at 29 of 30, and 20 of 20 in its control draw.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through
global placement with the floorplan check, the top's synthesis, and `signoff run --early` at both
levels (the placed slice, the synthesized top), and ends with a count of passed and failed steps.
The benches and the flow run side by side, the flow at 8 threads; it took 22.5 minutes on this
machine while other runs loaded it. The slice's stages run at 8 threads (`SLICE_THREADS`) and the
top's at 12 (`FLOW_THREADS`) unless set on the command line; results repeat exactly only at a
fixed count, so the count is part of each stage's key, and the checkout's own path is not.

    make signoff

builds both levels to GDS (`make slice-gds`, `make top-abstract`, `make top-gds`), runs `signoff`
on each, then the project's own checks (layout figures, the top's drop with the slices' current
spread over their straps and the whole-strip drop, skew and flat timing across the hierarchy,
scan shift through every chain, the four-state reset run), and ends with a count; only `SIGNOFF
PASS` counts as a pass. It takes several hours. `make model` runs the Murphi models (needs the
Debian package rumur; outside CI). `build/` holds every result and can be removed at any time.

    make handoff

writes the hand-off views into build/handoff/ from the final databases of both levels (make
variables `HANDOFF_TOP_DB`, `HANDOFF_SLICE_DB` and the GDS and slice views name other sources),
with a MANIFEST of checksums. None of them is committed.

| view | file in build/handoff/ | made by |
| --- | --- | --- |
| top layout, four slices merged | wfb_top.gds | the top flow's final stage, checked for four `wfb_slice` instances |
| abstracts | wfb_slice.lef, wfb_top.lef | slice abstract stage; `write_abstract_lef` on the top |
| timing views, SS and FF | wfb_slice_slow.lib, wfb_slice_fast.lib, wfb_top_slow.lib, wfb_top_fast.lib | `write_timing_model`, one corner a session |
| netlists | wfb_slice.v, wfb_top.v | `write_verilog` |
| parasitics, SS and FF | wfb_slice_{slow,fast}.spef, wfb_top_{slow,fast}.spef | the kit's RCX rules (one process corner, so both files hold the same extraction) |
| constraints by mode | wfb_slice.{func,shift}.sdc, wfb_top.{func,shift}.sdc | `write_sdc` after reading constraints/ |

The target stops when a view is missing or empty, or when the top's slice differs from the slice
in outline or pins. On the seventeenth strip and the seventh slice build it wrote all 17
views and found the top's four slices equal to the slice in outline and 2,224 pin shapes (HANDOFF
PASSED, about 2 minutes); the strip is not signed off, so that hand-off is not a release. The SRAM views are
typical-only, so every timing view and figure that rests on them is an estimate. The chip team's
notes are in doc/integration.rst.

## Tools

The project needs the installed tools and nothing from outside its checkout: OpenROAD and the
OpenROAD flow scripts with the ASAP7 platform, Yosys with its built-in SystemVerilog reader,
Verilator, KLayout, and the machine's sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` from it counts as signed off.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of both levels, one module per file |
| macros/ | behavioural model of the 64x256 staging SRAM |
| tb/, model/ | testbench, reference model, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library, per-level setup, floorplan, power grid, clock and placement scripts |
| scripts/ | kit view copies, floorplan and layout checks, flat timing and skew, CI and sign-off steps |
| signoff/ | sign-off configuration and the locked limits |
| designs/ | design descriptions read by `signoff` |
| doc/ | plan, interface, design review, integration notes |
| runs/ | run table, run records and pictures |
| tests/ | test inputs in tests/cases/ (planted-fault patches), scan shift and four-state reset simulations of the netlists |
