Slice sign-off
==============

Run: ``signoff run signoff/wfb_slice.toml --record`` on the routed slice built at commit
``a20791e`` (build/flow/wfb_slice/6_final.*), about 12 minutes. Verdict::

    SIGNOFF FAIL wfb_slice (not signed off): 22 passed; failed: equiv, rtl, power, ir, slack, electrical

Failures by class, and the rerun:

* Configuration. ``equiv`` and ``rtl`` compared the scan flops and chains that the flow adds
  after synthesis (``5545 of 5545 registers' next states differ``), and ``power`` could not start
  because its workload named the test without its seed. The configuration now lists the scan
  under ``[[inserted]]`` (compared with ``scan_en`` and ``test_mode`` low) and names the run
  ``test=workload,seed=1``. Rerun with ``--only equiv,rtl`` and ``--only power,ir``: all four pass,
  with 20.4 mW and a drop of 0.411% on VDD and 0.435% on VSS against the slice's 0.5% share, worst
  at a lane store's clock buffer (``clkbuf_macro_3``).
* Timing. The feedthrough misses its 150 ps and one store input misses hold::

    fail output_setup/func/SS: -0.034004 ns (at least 0), feed_spill_in[32] to feed_spill_out[32]; 116 of 1105 endpoints miss, by 1.122 ns in all
    fail setup/func/SS: -0.016381 ns (at least 0), u_fifo.read_slot[6]$_SDFFE_PN0P_/QN to g_store[5].u_ram.u_macro/wd_in[8]; 9 of 11473 endpoints miss
    fail hold/func/FF: -0.004472 ns (at least 0), spine_fill[168] to g_store[4].u_ram.u_macro/wd_in[32]; 1 of 11473 endpoints miss

* Slew. ``23 pins over; worst u_fifo.g_entry[6].u_gate.u_icg/ENA 0.3733 ns (at most 0.32)``, the
  staging FIFO's entry gate enables, which fan out from the write slot decode across the slice.

Passed: lock, design, bench, coverage, mutants (28 of 30 and 19 of 20, survivors as in the plan),
gatesim (24 items, BIST on the final netlist included), size, structure, crossings, placement,
macros, grid, routing, drc (the deck on 36 of 135 windows, 20,088 markers in 12 rules that stock
blocks break too), lvs, corners, parasitics, clocks, sdc, constrained, exceptions and faults.
``record`` wrote runs/signoff.csv. Paths that touch the lane stores are estimates, since their
timing views are typical only.

The timing and slew misses stand in signoff/pending. An ECO on the routed database
(flow/wfb_slice/eco.tcl) was tried once. Repair on the flow's own extraction took setup from
-34.0 to -18.7 ps and left hold at -9.5 ps within its margin; 1,414 cells were added, moved or
resized and the wires of 2,685 nets removed. Detailed routing of the patch then stopped::

    Error: checkConnectivity break, net spine_spill[153]
    Segmentation fault

The removed wires belonged to nets that the incremental global route did not take as changed, so
they had no guides. The script is therefore not a stage of the flow yet, and the feedthrough's
150 ps budget needs revisiting in any case, since repair alone did not close it.

Second run
----------

``signoff run signoff/wfb_slice.toml --record`` on the same database with the corrected
configuration (commit ``d786fe4``), about 15 minutes::

    SIGNOFF OPEN wfb_slice (not signed off): 26 passed; open: slack, electrical

Both open checks are the pending rows above. runs/signoff.csv holds this run's figures.

A second try kept the wires of the changed nets and left the reroute to the incremental global
route and the detailed router. The router then saw the old wires against the new cells and stood
at 714,087 violations 60% into its first iteration, and was stopped. The ECO needs the guides of
every net whose wires it removes, which the next pass will take from a fresh global route of
those nets.
