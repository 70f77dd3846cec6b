Interface
=========

The wave forwarding buffer (``wfb_top``) takes records from a producer kernel, keeps up to 256 of
them in a ring, announces each one to the dispatcher in arrival order and returns it to the
consumer wave that asks for its slot. A record is 32 lanes of 32 bits, a 32-bit lane mask and a
24-bit tag. Lane ``L`` of a record travels on data bits ``32L+31:32L`` of every 1,024-bit bus, and
its mask and error bits are bit ``L`` of the 32-bit buses.

This note gives what is seen at the ports and registers. The internal pipeline is in the plan.

Conventions
-----------

* Every functional port is in the ``clk`` domain except the register port, which is in the
  ``reg_clk`` domain. Signals are sampled at the rising edge.
* A valid/ready channel transfers one item at every edge at which both are high. Once valid is
  high, the sender holds valid and the payload stable until the transfer. Ready may rise and fall
  at any time, and no ready output of the buffer depends combinationally on an input.
* Every valid and ready output of the buffer comes from a register, gated only by the reset.
* "Cycle" means a ``clk`` cycle unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - north
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - north
     - core reset, active low, asynchronous assertion
   * - ``prod_valid``, ``prod_ready``
     - in, out
     - north
     - producer record channel
   * - ``prod_data[1023:0]``, ``prod_mask[31:0]``, ``prod_tag[23:0]``
     - in
     - north
     - record payload; data of lanes ``8k`` to ``8k+7`` is pinned above slice ``k``
   * - ``cons_req_valid``, ``cons_req_ready``
     - in, out
     - north
     - consumer read request channel
   * - ``cons_req_slot[7:0]``
     - in
     - north
     - slot to read
   * - ``cons_valid``, ``cons_ready``
     - out, in
     - north
     - consumer response channel
   * - ``cons_data[1023:0]``, ``cons_mask[31:0]``, ``cons_tag[23:0]``, ``cons_error[31:0]``
     - out
     - north
     - response payload
   * - ``launch_valid``, ``launch_ready``
     - out, in
     - west
     - launch request channel to the dispatcher
   * - ``launch_data[63:0]``
     - out
     - west
     - launch word
   * - ``lsu_spill_valid``, ``lsu_spill_ready``
     - out, in
     - south
     - spill beat channel to the load-store unit
   * - ``lsu_spill_addr[47:0]``, ``lsu_spill_data[511:0]``
     - out
     - south
     - byte address and data of one 64-byte spill beat
   * - ``lsu_spill_ack``
     - in
     - south
     - one-cycle pulse per spill beat written to memory, in beat order
   * - ``lsu_fill_req_valid``, ``lsu_fill_req_ready``
     - out, in
     - south
     - fill request channel, one request per record image
   * - ``lsu_fill_req_addr[47:0]``
     - out
     - south
     - byte address of the image
   * - ``lsu_fill_valid``, ``lsu_fill_ready``
     - in, out
     - south
     - fill beat channel
   * - ``lsu_fill_data[511:0]``
     - in
     - south
     - one 64-byte fill beat
   * - ``reg_clk``
     - in
     - west
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - west
     - register port reset, active low, asynchronous assertion
   * - ``reg_req``, ``reg_ack``
     - in, out
     - west
     - four-phase request and acknowledge
   * - ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - west
     - access kind, register index and write data
   * - ``reg_rdata[31:0]``
     - out
     - west
     - read data, from a ``reg_clk`` register
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - test controls, held low in functional operation
   * - ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, out
     - south
     - scan chains; slice ``k`` on bits ``8k`` to ``8k+7``, top ``clk`` chains on 32 to 39,
       the ``reg_clk`` chain on 40

Records and slots
-----------------

The ring has 256 slots. A slot is free, or holds one record that is pending (accepted, not yet
written to the lane stores), waiting (written, not yet announced) or queued (in the launch queue or
announced to the dispatcher, and not yet read). A spilled record holds no slot: its slot is freed
when the spill read is granted, and it gets a new one when it is refilled.

Producer write
--------------

A record is accepted at each edge with ``prod_valid`` and ``prod_ready`` high. The buffer allocates
it a slot at that edge. ``prod_ready`` is low when any of these holds:

* the core is in reset, or BIST is running;
* for one cycle after any BIST start request, also one that is refused;
* no slot may be allocated (see below);
* the write staging FIFO or the mask and tag FIFO could overflow.

Otherwise, and while no refilled record waits to be written to the ring, ``prod_ready`` is high
within four cycles.

A slot is allocated from the free slots that lie at or after the allocation pointer in ring order,
and the pointer then moves to the slot after it. While any record is pending or waiting, only slots
before the oldest such record qualify, so a record is never placed behind an older unannounced one
in ring order. While any record is spilled, producers may not take the last four free slots, which
are kept for refills.

Which qualifying slot is given is not specified. The buffer searches for its candidate a cycle
ahead and keeps it until it is taken, so it can pass over a slot freed after the search, and it
usually gives the first qualifying slot of an earlier cycle. The slot number reaches the dispatcher
in the launch word, so nothing outside depends on the choice.

Data of inactive lanes (mask bit low) is not stored. A record with an all-zero mask is legal.

Launch
------

Records are announced in arrival order, spilled records included. ``launch_data`` is

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - consumer kernel, ``tag[23:16]``
   * - 55:48
     - slot
   * - 47:16
     - lane mask
   * - 15:0
     - ``tag[15:0]``

The launch queue holds four words, counting the one on ``launch_data``. A record enters it once its
data is in the lane stores. The dispatcher can take a record's launch word at the third edge after
its producer transfer at the earliest. A record
in the launch queue counts as launched: it is never spilled. When ``launch_ready`` stays low,
records wait in the ring and may spill (see below).

Consumer read
-------------

A consumer asks for a slot with ``cons_req_valid``, ``cons_req_slot`` and ``cons_req_ready``.
Responses come back on ``cons_valid`` in request order. ``cons_req_ready`` is low in reset, while
BIST runs, and while the buffer holds no credit for another response (eight responses may be
outstanding, counting those waiting on ``cons_ready``).

A good read names a slot whose launch word entered the launch queue no later than the edge at
which the read request transferred, and which has not been read since. Its response is

* ``cons_data`` lane ``L`` equal to the record's lane ``L`` where ``mask[L]`` is set, and zero
  elsewhere;
* ``cons_mask`` and ``cons_tag`` equal to the record's;
* ``cons_error[L]`` set where ``mask[L]`` is set and either parity bit of that stored lane
  disagrees with its data; zero for inactive lanes.

The slot is freed when the read is granted, so the same slot can be allocated again before the
response leaves the buffer.

A read of any other slot (free, pending or waiting, which includes a slot already read) is a bad
read. It
changes no slot and no record. Its response, in order with the others, has ``cons_data``,
``cons_mask`` and ``cons_tag`` zero and ``cons_error`` all ones, and it sets ``ERROR.BAD_READ``
and ``ERROR.BAD_SLOT``.

Without contention (no response waiting on ``cons_ready``) the response is valid seven cycles
after the request transfer: a request taken at edge 0 raises ``cons_valid`` after edge 6 and can
complete at edge 7. The specification's limit is eight cycles. A consumer read has the highest
priority for the ring, so producer traffic, spills and fills do not delay it.

Ring accesses
-------------

The ring does one record access per cycle. When several are wanted in one cycle, the order is:
consumer read, fill write, spill read, launch fetch (only when the launch queue has room),
staging write (producer record), BIST. A fill write and a consumer read in the same cycle go to
different slots (a fill takes a free slot, a read names a queued one): the read is granted first
and the fill one cycle later, and both complete. A producer write and a read of the slot that is
being allocated in the same cycle cannot meet, since the read names a queued slot and allocation
takes a free one.

A launch fetch reads one waiting record's launch word from the descriptor. It is needed only for
records that were not at the head of the launch order when they were written, which happens after
the dispatcher has stalled. Because a fetch outranks a producer write, a backlog left by a stall
drains, and the ring returns to one record write or read per cycle.

Spill and fill
--------------

Spilling is enabled by ``CTRL.SPILL_EN``. When the number of waiting records stays at or above
``HIGH_WATER`` for ``SPILL_DELAY`` consecutive cycles (counted only while ``SPILL_EN`` is set),
and the launch queue is full, the buffer spills the oldest waiting record (the next one to be
announced). It goes on spilling while the
condition holds. A spill needs a full launch queue because spilling is only useful while the
dispatcher is not taking launches. Without that rule a short delay sends every record through
memory while the dispatcher is taking them. A spill is not
started while 64 images are outstanding, or while the spill staging buffer (eight images) is full.

Each spilled record has an image index, counting up modulo 64 from zero after reset. The image
lies at byte address ``SPILL_BASE + 256 * index`` modulo 2^48 and is written as three 64-byte beats at offsets
0, 64 and 128:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - contents
   * - 0
     - ``32j+31:32j``
     - stored word ``j`` of slice 0 (``j`` = 0 to 7), then slice 1 at ``256+32j``
   * - 1
     - same
     - slices 2 and 3
   * - 2
     - ``16k+2j+1:16k+2j``
     - parity bits (high half, low half) of stored word ``j`` of slice ``k``
   * - 2
     - 95:64, 119:96
     - lane mask, tag
   * - 2
     - 511:120
     - zero

Stored word ``j`` of a slice is its ``j``-th active lane in lane order, so the image holds the
lanes compacted. Words above a slice's active count carry no meaning. Each beat is acknowledged by
one ``lsu_spill_ack`` pulse, in beat order, at any time after the beat's transfer.

While any record is spilled, the next launch word is the oldest spilled record's. Once all three
beats of that record's spill are acknowledged and the launch queue is not full, the buffer issues
a fill request with the image address. The load-store unit returns the three beats in order on
``lsu_fill_valid``, and returns fills in request order. At most eight fill requests are
outstanding. The buffer writes the record back unchanged, parity included, into any free slot and
puts its launch word, with the new slot, in the launch queue in the same cycle. The fill never
takes the slot that a producer transfer is given at the same edge. A parity error in
a spilled record is therefore reported to its consumer. When no slot is free, the refill waits with
its beats held and nothing else is announced meanwhile. The first slot that a read frees then goes
to the refill, since producers cannot take the reserved slots.

``lsu_spill_ack`` when no beat is unacknowledged, and ``lsu_fill_valid`` when no fill beat is
expected, are ignored and set ``ERROR.LSU_PROTOCOL``. ``lsu_fill_ready`` is low while no fill beat
is expected.

Register port
-------------

The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req`` and holds
all four until ``reg_ack`` rises. The buffer performs the access in the ``clk`` domain and raises
``reg_ack``. For a read, ``reg_rdata`` holds the value when ``reg_ack`` rises, and keeps it until
the next read completes. The master then lowers ``reg_req``, the buffer lowers ``reg_ack``, and the
master may raise ``reg_req`` again only after ``reg_ack`` is low. An access takes about five
``clk`` cycles and five ``reg_clk`` cycles.

Registers are 32 bits wide and indexed by ``reg_addr``. Unlisted indices read zero and ignore
writes. Bits not listed read zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 12 52

   * - index
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x57464201
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``SPILL_EN``
   * - 0x02
     - ``HIGH_WATER``
     - RW
     - 192
     - [8:0] waiting-record count that triggers spilling
   * - 0x03
     - ``SPILL_DELAY``
     - RW
     - 256
     - [15:0] cycles the count must stay at or above ``HIGH_WATER``
   * - 0x04
     - ``SPILL_BASE_LO``
     - RW
     - 0
     - [31:8] spill base address bits 31:8; bits 7:0 read zero
   * - 0x05
     - ``SPILL_BASE_HI``
     - RW
     - 0
     - [15:0] spill base address bits 47:32
   * - 0x06
     - ``BIST_CTRL``
     - WO
     - 
     - [0] write 1 to start BIST; reads zero
   * - 0x07
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``RUNNING``, [1] ``DONE``, [2] ``PASS``, [3] ``REFUSED``
   * - 0x08
     - ``BIST_FAIL_SLICE``
     - RO
     - 0
     - bit ``8k+j``: lane store ``j`` of slice ``k`` failed
   * - 0x09
     - ``BIST_FAIL_TOP``
     - RO
     - 0
     - [0] descriptor, [1] staging SRAM for data bits 255:0, [2] staging SRAM for bits 511:256
   * - 0x0A
     - ``PARITY_LOG``
     - W1C
     - 0
     - bit ``L``: a good read reported a parity error on lane ``L``
   * - 0x0B
     - ``PARITY_INJECT``
     - RW
     - 0
     - [4:0] ``LANE``, [8] ``ARM``
   * - 0x0C
     - ``STATUS``
     - RO
     - 256 free
     - [8:0] free slots, [17:9] waiting records, [24:18] spilled records, [25] ``SPILL_BUSY``,
       [26] BIST running
   * - 0x0D
     - ``ERROR``
     - W1C
     - 0
     - [0] ``BAD_READ``, [1] ``BASE_IGNORED``, [2] ``LSU_PROTOCOL``; [15:8] ``BAD_SLOT`` (RO,
       slot of the latest bad read)
   * - 0x10
     - ``COUNT_WRITES``
     - RW
     - 0
     - producer records accepted
   * - 0x11
     - ``COUNT_READS``
     - RW
     - 0
     - good consumer reads granted
   * - 0x12
     - ``COUNT_LAUNCHES``
     - RW
     - 0
     - launch words taken by the dispatcher
   * - 0x13
     - ``COUNT_SPILLS``
     - RW
     - 0
     - records spilled
   * - 0x14
     - ``COUNT_FILLS``
     - RW
     - 0
     - records refilled
   * - 0x15
     - ``COUNT_PARITY``
     - RW
     - 0
     - good reads with any lane error

The counters wrap at 2^32. A write of any value to a counter clears it.

``SPILL_BUSY`` is set while any record is spilled, being spilled or being refilled, or any spill
beat, acknowledgement or fill beat is outstanding.

Writes to ``SPILL_BASE_LO`` and ``SPILL_BASE_HI`` take effect only while ``SPILL_EN`` is clear and
``SPILL_BUSY`` is clear. Otherwise they are ignored and set ``ERROR.BASE_IGNORED``. Software
changes the base by clearing ``SPILL_EN``, waiting for ``SPILL_BUSY`` to clear (which needs the
dispatcher to take the spilled records), writing both halves, and setting ``SPILL_EN`` again.

``PARITY_INJECT``: writing ``ARM`` set makes the next accepted producer record store lane ``LANE``
with its low-half parity bit inverted. ``ARM`` clears when that record is accepted. The consumer
that reads the record then sees ``cons_error[LANE]`` if the lane is active. An inactive lane is
not stored, so the injection is lost without effect. The register's value when a record is
accepted decides, so a later write with ``ARM`` set changes the lane and one with ``ARM`` clear
cancels the injection.

BIST
----

Writing 1 to ``BIST_CTRL[0]`` asks for BIST. It starts only when the buffer is idle: every slot
free, the staging FIFOs and launch queue empty, no response outstanding, no record spilled, being
spilled or being refilled, and no LSU beat or acknowledgement outstanding. Then ``RUNNING`` is set,
``DONE``, ``PASS``, ``REFUSED`` and the fail registers are cleared, and March C- runs on all 35
macros with all-zero and all-one data backgrounds. When it ends, ``RUNNING`` clears and ``DONE``
is set, with ``PASS`` set if no macro failed. A run started while the buffer is idle holds
``prod_ready`` low for exactly 2,570 consecutive ``clk`` cycles, from the edge at which the start
takes effect to the edge at which ``prod_ready`` rises again: one cycle to start, one to clear,
2,560 for March C- (ten accesses to each of 256 words) and eight to collect the slices' fail flags. If the buffer is not idle, BIST
does not start: ``REFUSED`` is set and the other bits and fail registers keep their values. A
start while BIST is running is ignored.

While BIST runs, ``prod_ready``, ``cons_req_ready`` and ``lsu_fill_ready`` are low. Register
writes other than a start take effect as usual. BIST leaves every macro holding zeros and the
ring empty.

Resets
------

``rst_n`` resets the whole core domain: every record, slot, counter, register and BIST result is
lost and returns to its reset value. It is asserted asynchronously, and every valid and ready
output of the core domain (``prod_ready``, ``cons_req_ready``, ``cons_valid``, ``launch_valid``,
``lsu_spill_valid``, ``lsu_fill_req_valid``, ``lsu_fill_ready``) goes low without waiting for a
clock edge, so no transfer completes at the first edge of a reset. The reset is released
synchronously, two ``clk`` edges after ``rst_n`` rises, and ready outputs rise from the next edge.
A core reset leaves the register port's ``reg_clk`` side running: ``reg_ack`` still answers
``reg_req``, and ``reg_rdata`` keeps its value until the next read completes. An access whose
``reg_ack`` had not risen when the core reset began is performed once after the reset ends. One
whose ``reg_ack`` had risen is not performed again.

The load-store unit shares ``rst_n`` for this port: on a core reset it drops this buffer's
outstanding spill writes and fill reads, and sends no ``lsu_spill_ack`` or fill beat for a
transfer accepted before ``rst_n`` rose. A system whose LSU cannot promise this must hold
``rst_n`` low until the LSU is idle.

``reg_rst_n`` resets only the ``reg_clk`` side of the register port: ``reg_ack`` and
``reg_rdata`` go to zero. The master must hold ``reg_req`` low while ``reg_rst_n`` is low. A write
in progress when ``reg_rst_n`` is asserted may or may not take effect. The core domain and its
registers are not affected. Both resets are asserted at power-up, since ``rst_n`` does not clear
the ``reg_clk`` side.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two synchronizer stages and the longest pipeline in ``clk``, and three ``reg_clk`` edges for
       the register port's side to take an acknowledge that the reset cuts short
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - two synchronizer stages and time for the core side to see ``reg_req`` low and drop its
       acknowledge

Test
----

``test_mode`` and ``scan_en`` are low in functional operation. In scan shift both clocks run at
10 ns, ``scan_en`` and ``test_mode`` are high, and each chain shifts from ``scan_in`` to
``scan_out`` of the same index. Chains do not mix clocks.
