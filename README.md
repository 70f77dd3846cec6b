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
* top: `signoff run signoff/wfb_top.toml --record` (`SIGNOFF FAIL`: 23 checks pass; routing and drc failed only on pending rows that
  this run cleared, ir on a stale list of bump points, since regenerated and rerun alone; slack,
  clocks, electrical and levels open) on the fourth strip, built
  at commit `a550964` on the third slice build (runs/top_route.rst and runs/top_signoff.rst, "Fourth
  strip run");
* own checks across the hierarchy (`make flat-timing clock-skew layout-check scan-sim-top
  scan-sim-slice xprop-sim`) on those two databases.

The top's flow at this commit is not the fourth strip's. After that run's records, the clock
estimates were compared with the routed extraction (runs/top_clock.rst, "Clock estimates against
the routed extraction": placement estimates read the routed clock arrivals with a correlation of
0.08, the global route with 0.91), and the flow now estimates clock wires on M3, balances the
top's leaves again after global routing on its parasitics, and keeps the HB delay cells to hold
repair. A fifth strip was built with these changes through global routing; its detailed routing
was stopped unfinished, and it was not signed off (runs/top_route.rst, "Fifth strip run (flow only)"): on the global
route its registers' spread fell from 192 to 59 ps, but its hold repair stalled on global-route
parasitics and, rerun on placement estimates, left -187.9 ps of hold. The figures in the table
below are the fourth strip's.

| target | specification | measured | run |
| --- | --- | --- | --- |
| ring records per 1,000 cycles, saturated | at least 1,000 | 1,000 | bench `test=workload` |
| record read latency | at most 8 cycles | 7 | bench `test=latency` |
| BIST on every macro | passes on the final netlist | passes on both levels' final netlists (gatesim, 24 runs each) | top and slice sign-off |
| setup, both modes, SS | met | slice -30.3 ps (fill feedthrough); top -423.5 ps (one LSU fill input behind two hold delay cells; 18 endpoints); flat across the strip -415.4 ps | sign-off, `make flat-timing` |
| hold, both modes, FF | met | slice +2.6 ps; top -32.8 ps at SS (staging SRAM read data into late fill registers); flat -20.8 ps at FF | sign-off, `make flat-timing` |
| slice utilization | 52% | 58.3% | `make layout-check` |
| channels between partitions | at most 10 um | 8.17 and 8.03 um | `make layout-check` |
| SLVT share of cells | at most 35% | 13.3% of the strip's 134,829 cells | `make layout-check` |
| skew in the `clk` domain | at most 100 ps | 251.1 ps at SS across the strip (482.6 to 733.7 ps), 199.5 ps at FF | `make clock-skew` |
| static IR drop at 1.25 times virus power | 3% per rail (1.9% top, 0.5% slice) | top 1.57% VDD, 1.76% VSS (rerun of `ir` alone); slice 0.43% | sign-off `ir` |
| scan shift through every chain | every chain shifts | top 41 chains, 28,282 flops, pass; slice 8 chains, 5,545 flops, pass | `make scan-sim-top scan-sim-slice` |
| control outputs known after reset | no X | pass, both resets | `make xprop-sim` |
| strip | about 6:1, under 100 um tall | 803.41 x 98.82 um, 8.1:1 | doc/plan.rst |

The top's run passes lock, placement, size, grid, design, structure, crossings, equiv,
parasitics, bench, corners, coverage, macros, gatesim, power, mutants, lvs, exceptions,
constrained, sdc, rtl, goals and faults. Its routing is clean, and drc is clean on the windows
the deck ran now that the M9 bump straps are 1.6 um wide; both checks failed only because their
pending rows were no longer needed, and the rows are removed. The slice's run passes 26 checks
with slack and electrical open. No level is signed off.

Closed: the specification, the design review table, the Murphi models, the full-size RTL of both
levels (frozen), the testbench and reference model, SDC by level and mode, both levels through
routing to GDS with the slice's abstract and one timing view a corner, the clock tree plans of both
levels with the top's leaves balanced after the tree builder and again after global routing
(runs/top_clock.rst), a comparison of the flow's clock estimates with the routed extraction
(scripts/clock_estimates.tcl and .py), a
threshold-swap ECO stage at both levels, sign-off runs of both levels with every check, the scan
shift and four-state reset simulations of the final netlists, flat timing, skew and final-layout
checks across the hierarchy (each seen to fail on a broken input), the virus drop map of the strip,
and `make signoff`.

Open (each in signoff/pending with its figure):

* the top's timing: in the fourth strip the balance of its clock leaves was made on placement
  estimates, which follow the routed clock poorly, so the fill registers came out late after
  routing (skew 251 ps across the strip, port registers up to 59.5 ps from the mean), with one LSU
  fill input behind two HB4 hold delay cells on a long wire (-423.5 ps) and the fill paths into the
  slices' spine pins. The flow now balances again on the global route and keeps the delay cells to
  hold repair; what remains open there is a hold repair after global routing that neither stalls
  on the router nor loses the clock's arrivals (runs/top_route.rst, "Fifth strip run (flow
  only)"), the tree builder's long leaf-level nets at the south edge (a BUFx12f 65 to 85 um from
  its 17 loads, 611 ps of slew on the global route), and a balance at the fast corner;
* slew at the top (245 pins, worst four output port buffers at 0.84 ns: HB1xp67 cells, which the
  flow now makes plain buffers);
* the slice's fill feedthrough (-30.3 ps: the middle repeaters of bits in the store band sit
  beside a store, so the two halves are uneven) and one store input behind a slow hold delay cell
  (-26.9 ps); 9 slew pins in the slice;
* the slice's utilization against 52%;
* the slice comes out at about 24,000 routed cells and the top at about 38,000 against the plan's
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
