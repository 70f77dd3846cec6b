# Yerupaja-WFB

Yerupaja-WFB is the wave forwarding buffer of a GPU shader core. It keeps up to 256 producer
records (32 lanes of 32 bits, a lane mask and a tag) in a ring, announces them to the dispatcher in
arrival order, returns each to the consumer wave that reads its slot, and spills the oldest waiting
records to memory when the dispatcher falls behind. It is built in ASAP7 at 1.0 GHz as four copies
of the bank-slice partition `wfb_slice` (eight lanes and eight 256x34 lane stores each) around the
top level `wfb_top` (ring control, descriptor SRAM, launch queue, spill and fill engine with two
64x256 staging SRAMs, BIST controller and register port).

![Placed wfb_top](runs/img/wfb_top_placed.png)

The placed strip, 729 x 99 um: `u_slice0`, `u_slice1`, the top region with the descriptor and the
two staging SRAMs along its south edge, and the mirrored `u_slice2`, `u_slice3`, shown as their
abstracts. The placed partition is in runs/img/wfb_slice_placed.png.

## Status

Figures below come from commit `4363820` and the runs named. The trial netlist is placed at
both levels. No level is routed or signed off yet, so every layout,
timing and power check of `signoff` is still open, and the timing figures are placed estimates with
ideal clocks on an abstract of the slice and typical-only SRAM views.

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes in RTL simulation; netlists not yet simulated | bench `test=bist` |
| setup, both modes, SS | met | placed, func: slice -0.1 ps, top +9.8 ps; shift not yet timed | runs/slice_place.rst, runs/top_place.rst |
| hold, both modes, FF | met | placed, before repair: slice -5.7 ps, top -1.0 ps | same |
| slice utilization | 52% | 55% at placement | runs/slice_place.rst |
| channels between partitions | at most 10 um | 8.04 um | runs/top_place.rst |
| SLVT share of cells | at most 35% | 9.4% slice, 8.5% top, at placement | same |
| skew in the `clk` domain | at most 100 ps | no clock tree yet | |
| static IR drop at 1.25 times virus power | 3% per rail (1.9% top, 0.5% slice) | not yet run | |
| strip | about 6:1, under 100 um tall | 729.43 x 98.82 um, 7.4:1 | runs/top_place.rst |

The function checks of `signoff` (lock, design, bench, mutants) pass at both levels: 27 of 30
mutants caught over all modules and 19 of 20 in control logic at the top, 28 and 19 at the slice.
Both planted faults are caught. The surviving mutants and why the bench cannot show them are listed
in the plan's "Verification" section.

Closed: the specification (doc/plan.rst, doc/interface.rst), the design review table
(doc/design_review.rst), the Murphi models of the spill, fill and launch protocol, the full-size
RTL of both levels, the testbench and its reference model, the planted faults, SDC by level and
mode, synthesis, floorplans, power grids with the bumps, scan flops and chains, and placement of
both levels, with CI through the partition's placement.

Open:

* clock trees, routing, GDS, the partition's timing views from a routed database, and every
  layout, timing, power and drop check of `signoff`;
* coverage, gate-level simulation, the scan shift simulation, the four-state reset simulation and
  flat timing across the hierarchy;
* the slice's utilization (55% at placement against 52%, since the die was sized before the
  staging depth went to 8);
* routability: the global placer estimates 18.7% of the slice's tiles and 40.7% of the top's over
  capacity, and global routing has not been run;
* the slice comes out at about 15,700 placed cells and the top at about 33,200, against the plan's
  estimates of 22,000 and 15,000 (runs/slice_synthesis.rst).

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through
global placement with the floorplan check, the top's synthesis, and `signoff run --early` at both
levels (the placed slice, the synthesized top), and ends with a count of passed and failed steps. It
takes about half an hour on 15 cores. `make top-place top-check` places the top, and `make model`
runs the Murphi models (needs the Debian package rumur; outside CI). `build/` holds every result and can be removed at any time.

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
| scripts/ | kit view copies, floorplan check, CI steps |
| signoff/ | sign-off configuration and the locked limits |
| designs/ | design descriptions read by `signoff` |
| doc/ | plan, interface, design review |
| runs/ | run table, run records and pictures |
| tests/ | planted faults |
