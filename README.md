# Yerupaja-WFB

Yerupaja-WFB is the wave forwarding buffer of a GPU shader core. It keeps up to 256 producer
records (32 lanes of 32 bits, a lane mask and a tag) in a ring, announces them to the dispatcher in
arrival order, returns each to the consumer wave that reads its slot, and spills the oldest waiting
records to memory when the dispatcher falls behind. It is built in ASAP7 at 1.0 GHz as four copies
of the bank-slice partition `wfb_slice` (eight lanes and eight 256x34 lane stores each) around the
top level `wfb_top` (ring control, descriptor SRAM, launch queue, spill and fill engine with two
64x256 staging SRAMs, BIST controller and register port).

![Routed wfb_slice](runs/img/wfb_slice_routed.png)

The routed partition `wfb_slice`, 148.5 x 85.3 um: eight lane stores in four facing pairs along
the south edge, the write path, staging FIFO, expansion and return buffer above them (cell
outlines and M2 to M6). The placed strip (803 x 99 um, the slices as abstracts) is in runs/img/wfb_top_placed.png.

## Status

The RTL is frozen at commit `e12b575`. Later RTL changes need a reason from a report, a review or a
failing test, named in their commit.

Figures below come from the sign-off run of `wfb_slice` on the database built at commit `a20791e`
with the configuration of commit `d786fe4` (`signoff run signoff/wfb_slice.toml`, verdict `SIGNOFF
OPEN`: 26 checks pass, `slack` and `electrical` open), and from the runs named. Both levels are
**not signed off**. The slice's open items stand in signoff/pending. The top is placed, its clock
tree built and globally routed on the routed slice's abstract; its detailed routing did not finish
in this pass.

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes on the slice's final netlist (gatesim); top not routed | slice sign-off |
| setup, both modes, SS | met | slice: -34.0 ps (feedthrough, 116 outputs), -16.4 ps (9 store inputs); top not routed | slice sign-off, runs/slice_route.rst |
| hold, both modes, FF | met | slice: -4.5 ps on one store input | slice sign-off |
| slice utilization | 52% | 54% at global routing | runs/slice_route.rst |
| channels between partitions | at most 10 um | 8.17 um | top floorplan log |
| SLVT share of cells | at most 35% | slice 15.5% routed | runs/slice_route.rst |
| skew in the `clk` domain | at most 100 ps | slice alone: 94.1 ps at SS over 5,553 sinks, stores included (`make clock-skew`, flow extraction); top tree balanced to the slices' mean latency within 8 ps at placement; not yet measured across the hierarchy | runs/slice_clock.rst, runs/top_route.rst |
| static IR drop at 1.25 times virus power | 3% per rail (1.9% top, 0.5% slice) | slice 0.41% VDD, 0.43% VSS at virus power; top not routed | slice sign-off |
| strip | about 6:1, under 100 um tall | 803.41 x 98.82 um, 8.1:1 | doc/plan.rst |

The slice's sign-off run passes lock, design, bench, coverage (100% of lines and branches),
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc,
lvs, corners, parasitics, clocks, sdc, constrained, exceptions, power (20.4 mW), ir and faults
(runs/slice_signoff.rst). At
the top the function checks pass: coverage 99.5% of lines and 99.2% of branches, 28 of 30 mutants
caught over all modules and 20 of 20 in control logic. Both planted faults are caught.

Closed: the specification, the design review table, the Murphi models, the full-size RTL of both
levels (frozen), the testbench and reference model, SDC by level and mode, the slice flow from
synthesis to GDS and its abstract with one timing view a corner, the clock tree plans of both
levels, the scan shift and four-state reset simulations (tests/netlist), flat timing, skew and
final-layout checks (scripts/own_checks.mk), each with a self-test on a broken input, and
`make signoff`.

Open:

* the slice's remaining setup, hold and slew misses (signoff/pending), for an ECO on the routed
  database (flow/wfb_slice/eco.tcl, whose first try stopped in detailed routing, runs/slice_signoff.rst);
* routing, GDS and sign-off of the top, and then flat timing and skew across the hierarchy, the
  top's scan shift and reset simulations on its final netlist, and the virus drop map of the strip;
* the slice's utilization, 54% against 52%;
* the slice comes out at 19,600 routed cells and the top at about 33,000 placed cells, against the
  plan's estimates of 22,000 and 15,000 (runs/slice_synthesis.rst).

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through
global placement with the floorplan check, the top's synthesis, and `signoff run --early` at both
levels (the placed slice, the synthesized top), and ends with a count of passed and failed steps. It
takes about 40 minutes on 15 cores.

    make signoff

builds both levels to GDS (`make slice-gds`, `make top-abstract`, `make top-gds`), runs `signoff`
on each, then the project's own checks (layout figures, skew and flat timing across the hierarchy,
scan shift through every chain, the four-state reset run), and ends with a count; only `SIGNOFF
PASS` counts as a pass. It takes several hours. `make model` runs the Murphi models (needs the
Debian package rumur; outside CI). `build/` holds every result and can be removed at any time.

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
| doc/ | plan, interface, design review |
| runs/ | run table, run records and pictures |
| tests/ | planted faults, scan shift and four-state reset simulations of the netlists |
