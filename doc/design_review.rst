Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row
gives the failing case, its severity, the fix now in the plan and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), and model properties by their model.
Rows 13 to 17 come from a second reading of the plan, and rows 18 to 26 from a reading of the first
full pass's constraints, flow scripts and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - With reads and writes alternating, each record also needs a descriptor read for its launch
       word, and the single-ported descriptor limits the ring to two thirds of an access per cycle.
     - serious
     - The descriptor is accessed only with the ring. A mask and tag FIFO in step with the staging
       FIFOs gives the launch word in the ring-write cycle; otherwise a launch fetch takes a cycle.
     - ``test=workload`` (``ring_records_per_kcycle``, goal 1,000), ``test=spill`` (fetch after a
       long stall)
   * - 2
     - With a high-water mark of 250, six records spill while producers take two freed slots; the
       fifth refill finds no slot behind a head that sits on an unlaunched record.
     - serious
     - Any free slot can be allocated, launch order follows a launch pointer that stops at pending
       or waiting slots, and producers may not take the last four free slots while any record is
       spilled.
     - Murphi message model (deadlock), ``test=spill`` (more than four spilled, then resume)
   * - 3
     - A parity error injected into a record that then spills is lost, because fill computed fresh
       parity.
     - serious
     - Spill reads the raw stored words with parity, the spine and the metadata beat carry the 64
       parity bits, and fill writes them back unchanged.
     - ``test=parity`` (inject, spill, refill, expect ``cons_error``)
   * - 4
     - With consumer reads every cycle the staging write waits, and a newer record is launched and
       read before its data is written.
     - serious
     - A record stays pending until its ring write is granted, and only waiting records are
       launched or spilled.
     - Murphi ring pipeline model, ``test=random`` (reads every cycle with producer traffic)
   * - 5
     - With the consumer stalled, released data leaves with a later read's mask and tag.
     - minor
     - The top has a return buffer for valid, mask and tag of the slices' depth, under the same
       credits, and ``cons_error`` comes from each slice with its data.
     - ``test=random`` (random ``cons_ready`` with reads in flight)
   * - 6
     - The dispatcher holds a record on the launch port, the spill trigger takes it and its slot
       is reused. A 65th spill overwrites image 0.
     - serious
     - A queued record counts as launched. Spill takes only the waiting record at the launch
       pointer, and stops while 64 images are outstanding.
     - Murphi ring pipeline model, ``test=spill`` (launch held across the trigger, 64-image limit)
   * - 7
     - ``rst_n`` falls between edges and handshakes complete at the next edge, so transfers are
       accepted and lost.
     - serious
     - The asynchronously asserted reset synchronizer output forces every ready and valid output
       of the core low, and the slices reset in the same cycle as the top.
     - reset runs (``test=reset_core``, ``test=reset_both``), four-state simulation after reset
   * - 8
     - A register read acknowledged by the core is in the ``reg_clk`` synchronizer when ``rst_n``
       clears the read data, and the master takes the reset value.
     - serious
     - ``reg_rdata`` is held in a ``reg_clk`` register that only ``reg_rst_n`` resets, and an
       acknowledge that reaches the ``reg_clk`` side during a core reset is ignored, so the read
       is performed again after the reset and returns its own register. Each reset has a stated
       minimum length.
     - ``test=reset_core`` (``rst_n`` in each cycle of a register transfer),
       ``test=reset_register_replay``
   * - 9
     - Sign-off adds the macro estimates to the fakeram clock-pin energy and counts the macros
       about 3.4 times.
     - serious
     - The flow and sign-off read run-time copies of the three fakeram Liberty files without
       internal power, and the estimates are given as each macro's whole power.
     - power check's macro figure at each level, recorded in runs/
   * - 10
     - With offset bump rows, a vertical M9 strap under a column is of one net, so each rail keeps
       half its bumps.
     - serious
     - VDD and VSS columns alternate every 25 um, both bumps of a column are of one net, and each
       column has an M9 strap of its own net.
     - top drop analysis fed at every bump, floorplan check script
   * - 11
     - The staging pair stacked with the descriptor needs 88.8 um in an 85 um region, and turning
       the staging macros leaves no register channel.
     - serious
     - The staging pair faces across a register channel, with the descriptor beside it against
       the south edge. The channel is 30 um since the first global route overflowed in a 20 um
       one (runs/top_route.rst). Since the sixteenth strip the pair stands level with the
       slices' north edges, with rows below it over the LSU data pins: against the south edge
       its LSU nets crossed it on M6 to the channel, and the global route after the hold repair
       did not converge (runs/top_place.rst and runs/top_route.rst, "Sixteenth strip").
     - top floorplan run and picture, floorplan check script
   * - 12
     - The parts add to about 715 um, 7.3:1 at 98 um, not 6:1.
     - minor
     - The height stays under 100 um and utilization at 52%, and the length follows. The documents
       report the aspect that the floorplan gives.
     - floorplan run figures in runs/ and the README
   * - 13
     - All slots launched and the dispatcher stalled; consumers free slots 10, 20, then 15. The
       free-slot search from 21 wraps and puts the third record at 15, so it launches and spills
       before the second.
     - serious
     - While any record is pending or waiting, the producer's search stops at the launch pointer
       and ``prod_ready`` falls there. Refills may use any free slot.
     - Murphi ring pipeline model (wraparound), ``test=random`` (that sequence)
   * - 14
     - After one dispatcher stall every later record needs a launch fetch, which ranks below
       producer writes, so the ring stays at two thirds of an access per cycle.
     - serious
     - A launch fetch outranks the staging write when the launch queue has room, so a backlog
       drains and records written at the head of the order take their launch word from the mask
       and tag FIFO again.
     - Murphi ring pipeline model (backlog drains), ``test=spill`` (throughput after a stall)
   * - 15
     - BIST starts with the ring empty while a spilled record is held only in the staging SRAMs,
       and March C- destroys it.
     - serious
     - BIST starts only when the ring is empty and nothing is spilled, being spilled or refilled,
       and no LSU beat or acknowledgement is outstanding. Otherwise ``BIST_STATUS.REFUSED`` is
       set.
     - ``test=bist`` (refused start with a spilled record and with traffic)
   * - 16
     - LSU responses to a fill requested before a core reset are taken as the first beats of the
       next fill.
     - serious
     - The interface note makes ``rst_n`` the LSU port's reset: the LSU drops the buffer's
       outstanding transactions, and sends nothing for them after release. An unexpected
       acknowledgement or fill beat is ignored and flagged in ``ERROR.LSU_PROTOCOL``.
     - reset runs with an LSU model that obeys the rule, ``test=registers`` (unexpected beat flagged)
   * - 17
     - The 48-bit spill base needs two register writes; a spill between them, or a base change
       with images outstanding, sends records to unrelated memory.
     - serious
     - ``CTRL.SPILL_EN`` is cleared by reset. Base writes take effect only while it is clear and
       nothing is spilled or in flight, and are otherwise ignored and flagged.
     - ``test=registers`` (base writes ignored while enabled or busy)
   * - 18
     - The power workload averages a saturated phase and a spill phase with every clock gate gating
       as in operation, so sign-off's drop is taken at well under the specified virus's power.
     - serious
     - ``test=virus`` holds ``test_mode`` high over its window, which opens every clock gate, while
       full-lane records with toggling data are written on even cycles and read on odd ones and
       spill and fill beats flow, and counts and asserts each condition; ``[power]`` at both
       levels reads that window. Open gates make every gated register load each cycle, so the
       window is not checked for data, and writes and reads reach about two thirds of the
       alternate-cycle rate (runs/power_virus.rst). The drop target is therefore judged on a
       lighter workload than the specified virus, and stays open until each gated register has
       a load enable beside its gate.
     - ``test=virus`` (its counts), sign-off power and ir at both levels
   * - 19
     - The drop map is black inside every slice, although the limit covers the whole strip with the
       partitions in place and the expected hot spots are inside the slices.
     - serious
     - ``make strip-drop`` adds each slice's own drop to the top's drop on that slice's pin
       straps, draws both rails over the whole strip on one scale and fails over 2.4% of 0.7 V.
       The top's drop comes from ``make strip-ir``, which spreads each slice's power over its M6
       pin straps by the slice's own via currents, because sign-off's solver draws a hardened
       block's whole current at its strap midpoints (2.438/1.923% there against 0.664/0.626%
       spread, seventeenth strip, on the virus window); sign-off's top drop item stays open for
       that reason.
     - ``make strip-drop`` and its four self-test cases, ``make strip-ir`` and its two
   * - 20
     - Flat timing misses setup by 87.3 ps inside ``u_slice2`` where the slice's and the top's own
       runs pass, because the top drives the slice's inputs with edges up to 738 ps while the
       slice's constraints assume a BUFx4 beside each pin.
     - serious
     - Every slice input carries an 80 ps ``max_transition`` in the slice's views, so the top's
       repair and sign-off bound the edge, and the slow views are written with 80 ps input edges.
       A weaker driving cell in the slice's SDC was tried and dropped (it adds its own delay to
       every input budget).
     - flat timing on the seventeenth strip and the seventh slice build: the store inputs of
       ``u_slice1`` and ``u_slice2`` pass (+22.7 ps); the outer slices miss at
       ``u_return.head[168]`` (-67.3 ps in ``u_slice0``, -38.1 ps in ``u_slice3``), still open
   * - 21
     - The fill spine's budget (250 + 150 + 20 + 550 of 970 ps) leaves no margin, and the third
       build's feedthrough missed it by 30.3 ps with a repeater pushed beside a store.
     - serious
     - Repeaters in each bit behind the stores, in rows kept free between the store pairs, never
       in a pin channel: two in the sixth build, three in the seventh. The sixth build crossed in
       179 ps against 150, so the seventh build's budget gives the feedthrough 190 and the outer
       slice 510, with a 50 ps minimum
       input delay at the fill inputs that the top's sign-off checks through the slice's views
       (plan, "Port budgets"). Registering the spine at each slice's inner edge stays the next
       step if flat timing still misses 10 ps of slack there.
     - slice sign-off (``feed_fill_in`` to ``feed_fill_out``: -29.0 ps in the sixth build, +6.0 ps
       in the seventh), flat timing on the seventeenth strip (each slice's worst setup path ends at
       its return buffer or a store's write data, not on the fill spine)
   * - 22
     - The routed database gets no timing repair, so hold, setup and slew misses that appear only
       with extracted parasitics stay until sign-off; the one attempt ended at 1,049,986 router
       violations.
     - serious
     - Hold delay cells stand beside their capturing pins, and clock slew is repaired after the
       last change to a clock net. The slice's flow caps every net's fanout at 20 in its repairs,
       since the sixth build's 20 slew pins at sign-off were all on scan enable nets of up to 64
       flops that the placement estimate read lighter than the extraction. The slice's routed ECO
       (flow/wfb_slice/route_eco.tcl) chooses larger drivers and halfway buffers on the
       extraction and routes only the changed nets and their neighbours again; it is part of the
       slice's final stage. A pin that loses its access point ends the session and is listed for
       the next one, since within one session the stopped router call's violations stayed. The
       top has no routed repair stage yet.
     - slice: ECO routed clean (0 router violations, 0 slew pins, setup +6.1 ps, hold +5.5 ps) and
       slice sign-off ``SIGNOFF PASS`` (runs/slice_route.rst, routed slew ECO;
       runs/slice_signoff.rst); top: runs/top_route.rst, post-route repair trials; the
       seventeenth strip meets hold at every corner without one, and its slew and setup misses
       stay (runs/top_signoff.rst, "Seventeenth strip")
   * - 23
     - A balance pad is worth about 33 ps, so the top's registers span 94.6 ps and the skew across
       the strip cannot land within 100 ps.
     - serious
     - After the pads, leaves, the slices' trunks and the SRAM clocks are trimmed by threshold
       flavour, clock gates stand at their registers' median and the SRAM lead is 15 ps. The
       slice's own span (94.1 ps in the sixth build) is balanced with the top's leaf repair and
       pads, and registers that hang on tree nets above the leaves get a leaf of their own.
     - ``make clock-skew``; on the seventh strip's global route the top's registers went from
       701.3-753.6 to 711.7-753.5 ps; the seventh slice build's registers from 301.9-345.6 to
       331.5-360.4 ps on its placement estimate. On the tenth strip's global route, with the
       leaves padded up to the latest one, the top's registers still spread from 918.4 to
       1013.7 ps, since each round of pads moved leaves that the round before had put on target.
       The twelfth strip's spread on the global route was 19 ps but for one leaf (1003.3 to
       1022.3 ps), at about 1,000 ps of insertion; the tree stage then left out the halfway
       repeaters, which took 124 ps off the insertion at the tree stage (runs/top_clock.rst;
       the flag meant to leave out the tree builder's delay buffers did not), and now turns
       the builder's latency balance off, which took another 124 ps off at the same span
       (runs/top_clock.rst, "Fifteenth strip's tree stage"). On the fourteenth strip's first global route the
       balance, with every incremental route given 30 iterations, left the top's registers at
       935.6 to 1001.8 ps after the trim; each global route from the start after it widened
       them again (882.7 to 1025.2 ps), since it routes the clock nets anew
       (runs/top_route.rst, "Fourteenth strip, global route"). With 5% of M6 in reserve the
       fifteenth strip's balance left the top's registers at 745.7 to 762.7 ps on the global
       route, with no route from the start after it (runs/top_route.rst, "Fifteenth strip,
       global route with 5% of M6 in reserve"). The routed seventeenth strip spans 69.1 ps at SS
       and 58.6 ps at FF across its 28,246 sinks (``make clock-skew``, runs/top_signoff.rst,
       "Seventeenth strip")
   * - 24
     - The slice routes at 58.3% against the specified 52%.
     - serious
     - The slice is 167.4 x 85.32 um, the outline that 52% gives, and the strip 879.34 x 98.82 um.
     - ``make slice-check`` in CI (46% placed and the outline), ``make layout-check``
   * - 25
     - The slice's port budgets name no modes, so the first entry that matches binds in shift too.
     - minor
     - Each names both modes, as the shift SDC keeps the functional budgets.
     - slice sign-off (sdc)
   * - 26
     - CI takes about 40 minutes against the aim of 20.
     - minor
     - The benches and the flow run side by side, the flow at 8 threads.
     - CI's duration (22.5 minutes on a loaded machine)
