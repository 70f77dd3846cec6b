# Yerupaja-WFB

Yerupaja-WFB is the wave forwarding buffer of a GPU shader core. It keeps up to 256 producer
records (32 lanes of 32 bits, a lane mask and a tag) in a ring, announces them to the dispatcher in
arrival order, returns each to the consumer wave that reads its slot, and spills the oldest waiting
records to memory when the dispatcher falls behind. It is built in ASAP7 at 1.0 GHz as four copies
of the bank-slice partition `wfb_slice` (eight lanes and eight 256x34 lane stores each) around the
top level `wfb_top` (ring control, descriptor SRAM, launch queue, spill and fill engine with two
64x256 staging SRAMs, BIST controller and register port).

![Routed wfb_top](runs/img/wfb_top_routed.png)

The routed strip `wfb_top`, 803.4 x 98.8 um, M2 to M7: `u_slice0` to `u_slice3` (the slices as
abstracts, `u_slice2` and `u_slice3` mirrored) around the top region with the descriptor and the
two staging SRAMs. The routed slice is in runs/img/wfb_slice_routed.png and the top's static drop
at virus power in runs/img/wfb_top_ir_virus.png.

## Status

The RTL is frozen at commit `e12b575`. Later RTL changes need a reason from a report, a review or a
failing test, named in their commit.

Both levels are **not signed off**. Figures below come from these runs:

* slice: `signoff run signoff/wfb_slice.toml --record` (`SIGNOFF OPEN`: 26 checks pass; slack and
  electrical open) on the third slice build, built at commit `024940b` and finished at commit
  `a550964` (runs/slice_signoff.rst, "Third slice build");
* top: `signoff run signoff/wfb_top.toml --record` (`SIGNOFF OPEN`: 26 checks pass; slack,
  clocks, electrical and levels open, each on the pending list) on the sixth strip, built at commit
  `2d0cb39` (tree, global and detailed routing) and finished at commit `c253bc1`, on the third
  slice build (runs/top_route.rst and runs/top_signoff.rst, "Sixth strip run");
* own checks across the hierarchy (`make flat-timing clock-skew layout-check scan-sim-top
  scan-sim-slice xprop-sim`) on those two databases.

The sixth strip was built with this commit's flow: repeaters on long clock tree nets, hold repair
after global routing with the clock nets' global-route parasitics, the SRAM clocks realigned and
the slices' trunks trimmed by threshold flavour on the routed extraction (runs/top_route.rst,
"Sixth strip run"). Against the fourth strip its setup went from -423.5 to -14.1 ps and the skew
across the strip from 251.1 to 212.7 ps at SS; hold is worse (-47.6 ps at SS on 153 endpoints,
-63.6 ps at FF, against -32.8 ps on 25). Detailed routing converged at its 7th iteration.

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes on both levels' final netlists (gatesim, 24 runs each) | top and slice sign-off |
| setup, both modes, SS | met | slice -30.3 ps (fill feedthrough); top -14.1 ps (two launch queue clock gate enables); flat across the strip -118.1 ps (fill data into `u_slice1`'s store through a top inverter driving 55 fF) | sign-off, `make flat-timing` |
| hold, both modes, FF | met | slice +2.6 ps; top -63.6 ps at FF (scan shift between neighbours on different gates' leaves, 59 endpoints), -47.6 ps at SS (staging SRAM read data, 153 endpoints); flat -63.6 ps at FF | sign-off, `make flat-timing` |
| slice utilization | 52% | 58.3% | `make layout-check` |
| channels between partitions | at most 10 um | 8.17 and 8.03 um | `make layout-check` |
| SLVT share of cells | at most 35% | 13.4% of the strip's 135,102 cells | `make layout-check` |
| skew in the `clk` domain | at most 100 ps | 212.7 ps at SS across the strip (552.3 to 765.0 ps, the top's SRAMs earliest; registers alone 645.1 to 765.0 ps), 145.2 ps at FF | `make clock-skew` |
| static IR drop at 1.25 times virus power | 3% per rail (1.9% top, 0.5% slice) | top 1.57% VDD, 1.76% VSS; slice 0.43% | sign-off `ir` |
| scan shift through every chain | every chain shifts | top 41 chains, 28,282 flops, pass; slice 8 chains, 5,545 flops, pass | `make scan-sim-top scan-sim-slice` |
| control outputs known after reset | no X | pass, both resets | `make xprop-sim` |
| strip | about 6:1, under 100 um tall | 803.41 x 98.82 um, 8.1:1 | doc/plan.rst |

The top's run passes lock, placement, size, grid, design, structure, crossings, equiv,
parasitics, bench, corners, coverage, macros, gatesim, power, mutants, ir, lvs, rtl, exceptions,
constrained, sdc, routing, drc, goals and faults; slack, clocks, electrical and levels are open.
The slice's run passes 26 checks with slack and electrical open. No level is signed off.

Closed: the specification, the design review table, the Murphi models, the full-size RTL of both
levels (frozen), the testbench and reference model, SDC by level and mode, both levels through
routing to GDS with the slice's abstract and one timing view a corner, the clock tree plans of both
levels with the top's leaves balanced after the tree builder and again after global routing
(runs/top_clock.rst), hold repair after global routing on the route's clock, the slices' trunks
trimmed by threshold flavour on the routed extraction, a comparison of the flow's clock estimates with the routed extraction
(scripts/clock_estimates.tcl and .py), a
threshold-swap ECO stage at both levels, sign-off runs of both levels with every check, the scan
shift and four-state reset simulations of the final netlists, flat timing, skew and final-layout
checks across the hierarchy (each seen to fail on a broken input), the virus drop map of the strip,
and `make signoff`.

Open (each in signoff/pending with its figure):

* the top's clock and hold: after the last global route, which routes the clock nets again
  around the delay cells, the top's registers span 120 ps (70 ps after the rebalance before it),
  and the SRAM clock pins stand 93 to 120 ps before the registers' mean, so the staging SRAMs'
  read data misses hold (-47.6 ps at SS) and the skew across the strip is 212.7 ps; scan shift
  between neighbours on different gates' leaves misses hold at FF (-63.6 ps); port skew 67.2 ps.
  Next: balance after the last global route (or keep the clock routes), take the SRAM lead from
  the capture registers' late and the launch registers' early arrivals, and repair hold on the
  routed database (a routed ECO with delay cells, tried on the fourth strip, was stopped at
  1,049,986 router violations: flow/wfb_top/hold_eco.tcl);
* slew at the top (303 pins at SS, worst the 136 loads of one select net of the staging SRAM
  write data at 0.547 ns; 4 drivers over their capacitance limit), and a top inverter that drives
  55 fF into `u_slice1` (flat setup -118.1 ps);
* the slice's fill feedthrough (-30.3 ps: the middle repeaters of bits in the store band sit
  beside a store, so the two halves are uneven) and one store input behind a slow hold delay cell
  (-26.9 ps); 9 slew pins in the slice;
* the slice's utilization against 52%;
* the slice comes out at about 24,000 routed cells and the top at about 40,700 against the plan's
  estimates of 22,000 and 15,000 (runs/slice_synthesis.rst).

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
