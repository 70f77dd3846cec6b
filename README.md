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
* top: `signoff run signoff/wfb_top.toml --record` on the seventh strip, built with this commit's
  top flow from the sixth strip's tree stage (commit `2d0cb39`), on the third slice build
  (runs/top_route.rst and runs/top_signoff.rst, "Seventh strip run"). It ended `SIGNOFF FAIL`
  only because the clocks check, which now passes every item, still had its pending row; slack,
  electrical and levels are open;
* own checks across the hierarchy (`make flat-timing clock-skew layout-check scan-sim-top
  xprop-sim`) on those two databases.

The seventh strip balances the clock once more after the last global route, aligns the slices'
trunks and the SRAM clocks on a common measure, repairs hold a second time and slew after that
route (runs/top_route.rst, "Seventh strip run"). Against the sixth strip the skew across the strip
went from 212.7 to 102.3 ps at SS and from 145.2 to 102.5 ps at FF, hold from -47.6 ps (SS) and
-63.6 ps (FF) to met at SS and -37.9 ps at FF on 20 endpoints, and port skew now passes; setup is
worse (-45.5 ps against -14.1 ps) and 143 pins miss the slew limit (303).

This commit's slice flow (four feedthrough buffers a bit, a 30% slew margin before global routing,
hold delay cells in the threshold-swap ECO) has not completed a build: the fourth build stopped at
sign-off on net names that the netlist readers refuse, since fixed, and the fifth was in detailed
routing when it was stopped (runs/slice_signoff.rst).

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes on both levels' final netlists (gatesim, 24 runs each) | top and slice sign-off |
| setup, both modes, SS | met | slice -30.3 ps (fill feedthrough); top -45.5 ps (a fill data input behind a hold delay cell placed away from its port, 5 endpoints); flat across the strip -87.3 ps (a store data input in `u_slice2` with the top's drive) | sign-off, `make flat-timing` |
| hold, both modes, FF | met | slice +2.6 ps; top -37.9 ps at FF (scan shift into `fill_meta[24]`, 20 endpoints), -4.0 ps at TT, met at SS; flat -37.9 ps at FF | sign-off, `make flat-timing` |
| slice utilization | 52% | 58.3% | `make layout-check` |
| channels between partitions | at most 10 um | 8.17 and 8.03 um | `make layout-check` |
| SLVT share of cells | at most 35% | 13.3% of the strip's 136,132 cells | `make layout-check` |
| skew in the `clk` domain | at most 100 ps | 102.3 ps at SS across the strip (611.4 to 713.8 ps, a staging SRAM earliest; the top's registers 614.0 to 708.6 ps), 102.5 ps at FF | `make clock-skew` |
| static IR drop at 1.25 times virus power | 3% per rail (1.9% top, 0.5% slice) | top 1.57% VDD, 1.76% VSS; slice 0.43% | sign-off `ir` |
| scan shift through every chain | every chain shifts | top 41 chains, 28,282 flops, pass; slice 8 chains, 5,545 flops, pass | `make scan-sim-top scan-sim-slice` |
| control outputs known after reset | no X | pass, both resets | `make xprop-sim` |
| strip | about 6:1, under 100 um tall | 803.41 x 98.82 um, 8.1:1 | doc/plan.rst |

The top's run passes lock, placement, size, grid, design, structure, crossings, equiv,
parasitics, bench, corners, coverage, macros, gatesim, power, mutants, ir, lvs, rtl, exceptions,
constrained, sdc, routing, drc, goals and faults, and every item of clocks; slack, electrical and
levels are open. The slice's run passes 26 checks with slack and electrical open. No level is
signed off.

Closed: the specification, the design review table, the Murphi models, the full-size RTL of both
levels (frozen), the testbench and reference model, SDC by level and mode, both levels through
routing to GDS with the slice's abstract and one timing view a corner, the clock tree plans of both
levels with the top's leaves balanced after the tree builder and again after global routing
(runs/top_clock.rst), hold repair after global routing on the route's clock, the slices' trunks
trimmed by threshold flavour on the routed extraction, a second balance, hold and slew repair
after the last global route, a comparison of the flow's clock estimates with the routed extraction
(scripts/clock_estimates.tcl and .py), a
threshold-swap ECO stage at both levels, sign-off runs of both levels with every check, the scan
shift and four-state reset simulations of the final netlists, flat timing, skew and final-layout
checks across the hierarchy (each seen to fail on a broken input), the virus drop map of the strip,
and `make signoff`.

Open (each in signoff/pending with its figure):

* the top's hold at FF (-37.9 ps, scan shift into `fill_meta`) and setup (-45.5 ps, fill data
  ports whose hold delay cells stand away from the pin): both need a repair on the routed
  database, which the flow does not have yet (a routed ECO with delay cells, tried on the fourth
  strip, was stopped at 1,049,986 router violations: flow/wfb_top/hold_eco.tcl);
* slew at the top (143 pins at SS), worst on the net that feeds one fill gate's split leaf buffers
  after the last balance took its pads out, and on buffers that the global-route repair added;
* skew across the strip, 102.3 ps at SS against 100 ps: the top's own registers span 94.6 ps,
  since a balance pad is worth about 33 ps;
* the slice's fill feedthrough (-30.3 ps) and one store input behind a slow hold delay cell
  (-26.9 ps), and 9 slew pins in the slice, on the third build; the fourth build's figures
  (setup +1.3 ps with the feedthrough's parasitics missing, 36 slew pins) are in
  runs/slice_signoff.rst;
* the slice's utilization against 52%;
* the slice comes out at about 24,700 routed cells and the top at about 41,700 against the plan's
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
