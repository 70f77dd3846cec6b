Slice clock tree
================

Runs: ``make slice-cts`` on the placed slice of the 148.5 um die (eight threads), then four trial
sessions that build the tree on the same placement and report the clock arrival at every sink
without repair (``set_wire_rc -clock -layer M5``, slow corner, placement parasitics). The trials
were scratch scripts and are not kept; the flow now holds the outcome.

First tree
----------

The tree builder put the 32 clock gates on one macro tree and forked a register tree of 657 free
flops from its root. With the lane stores hung on the nearest leaf buffer, repair stopped::

    repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
    final |       0 |    1127 |        8 |      0 |     7 |    +0.3% |  -80.353 | ... | u_return.g_entry\[5\].u_gate.u_icg/ENA
    [INFO RSZ-0046] Found 3996 endpoints with hold violations.
    final |       0 |    4221 |            0 |    +4.7% | -40.066 | -9333.057 | g_store[3].u_ram.u_macro/wd_in[24]
    [ERROR RSZ-0060] Max buffer count reached.

Two causes:

* Gating check. The return buffer's entry gates took ``cons_ready`` in their enable. The gates'
  clock pins arrive at 140 to 250 ps, ahead of the flops at about 320 ps, because each gate drives
  a subtree of its own, while ``cons_ready`` arrives 600 ps after the mean flop arrival. Nothing
  in the slice could meet that.
* Hold. Most of the 3,996 endpoints are scan inputs (the flow leaves ``scan_en`` free), between
  neighbouring flops on different gated branches, and the lane store inputs, whose stores were
  clocked 40 to 60 ps after the flops that feed them and need 50 ps of hold of their own.

Fixes
-----

* RTL: the entry gates now open on every push to the write slot, and the head register loads
  through a data enable on the free clock (``rtl/wfb_slice_return.sv``). The bench passed all
  sixteen runs after the change.
* Flow: the HB delay cells are freed for hold repair, and repair may add buffers up to 40% of the
  instances.
* Lane store clocks, from the trials:

.. list-table::
   :header-rows: 1

   * - store clock pin taken from
     - flops (ps)
     - stores (ps)
   * - nearest leaf net
     - 280 to 360
     - 360 to 386
   * - net two levels above the nearest leaf, directly
     - 280 to 432
     - 280 to 380
   * - own buffer beside the store, fed at the leaf's input
     - 280 to 358
     - 360 to 391
   * - own buffer beside the store, fed two levels above the leaf
     - 280 to 358
     - 320 to 350

Hanging the stores high in the tree loaded its upper nets and delayed 230 flops by up to 70 ps.
A buffer of their own beside each store keeps the tree's load, and feeding it two levels above
the leaf puts the stores among the flops, 78 ps from the earliest flop to the latest sink. The
flow uses that.
