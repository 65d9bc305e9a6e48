Plan of the address translation cache
=====================================

The ``atc`` block caches I/O address translations for the 64 PCIe functions of
the network controller. The DMA hub offers one lookup per ``core_clk`` cycle. A
hit is answered six cycles later, and a miss becomes a PCIe ATS translation
request to the host interface, whose completion is installed in the cache and
answers every lookup that waited for it. The host can invalidate translations at
any time, and software programs function ranges and descriptor rings over
AHB-Lite. The ports, registers and the outcome of requests that meet are defined
in the interface specification.

The cache holds 2,048 entries in 256 buckets of eight ways. It is one flat block
on ASAP7 with nine ``fakeram_256x128`` macros. Four tag macros hold two 64-bit
tag entries per word, and four translation macros hold the matching translated
pages and permission bits. Ways 2k and 2k+1 share one tag macro and one
translation macro, which together form way slice k. The ninth macro holds the
context of the 256 descriptor rings. We keep the block flat because a block of
this size routes in one run and then needs no split of the timing or IR-drop
budgets. The first placement has 100,018 cells, about twice the 50,000 that the
plan started from (see `Size and area`_).

Way 2k sits in bits 63:0 of a macro word and way 2k+1 in bits 127:64. Each half
is laid out as follows, and the bits not listed are written as zero.

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
   * - tag
     - 63
     - valid
   * - tag
     - 57:52
     - function
   * - tag
     - 51:0
     - untranslated page
   * - translation
     - 59:52
     - permission bits
   * - translation
     - 51:0
     - translated page

Lookup pipeline
---------------

Every macro access passes one single-port pipeline, one operation a cycle from
S1 to S5. A DMA lookup is taken into the input register at the pins and always
gets the S1 slot of the next cycle, which keeps the hit latency at six cycles
without a skid buffer. The other operations get their slots because
``dma_req_ready`` comes from a flop that is set a cycle ahead and is cleared
when the waiting operations need more S1 slots than are free (see below). Among
the other operations, S1 grants in this order:

#. the write pass of the read-modify-write in flight
#. an init sweep write
#. the read pass of a new read-modify-write, for an install first, then an
   invalidation scan, then an enable sweep
#. a prefetch probe whose reserved slot has come
#. a retry of a miss that waited for a tracker entry
#. a prefetch probe in a slot that nothing else wants

While the init sweep runs it takes every slot that a write does not need. Each
waiting read-modify-write pass, due probe or retry needs one S1 slot, and a
request counts as waiting in the cycle of its grant too. The slot of this cycle
is free without a lookup at S1, and the slot of the next cycle is free unless a
lookup transfers at this edge. Ready stays open for the next cycle while the
waiting requests fit in those free slots, and closes otherwise. After two
cycles closed it opens whatever waits, and the requests still waiting take the
slots of later closings. A lookup is therefore held off for at most two cycles
in a row on this account, for every mix of installs, invalidation scans, enable
sweeps, retries and probes.

The probe from the prefetch engine is held in a one-entry register. A counter
reserves slot 15 of every 16 for it, where it goes ahead of retries. Like the
other waiting requests, it can be passed by a lookup that ready admitted for a
slot that a higher request then took, or after two closed cycles. A probe is
granted only while no DMA lookup is at S1, so the two share one read port of the
function table, one hash and one range compare.

Only one read-modify-write is in flight at a time. Each way slice therefore
needs one 256-bit hold register for the words of the read pass, and no two
read-modify-writes overlap on a bucket. The next read pass may be granted in the
cycle of the previous write, because the write reaches the macros a cycle ahead
of it and the hold registers load three cycles later. On an otherwise idle
pipeline an install takes 6 cycles. A scan or enable sweep takes 5 cycles for a
bucket with nothing to clear and 7 for a bucket that is written, so a global
invalidation of a 256-bucket range takes 1,280 to 1,792 cycles, plus the slots
that lookups take first (estimate).

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - ends in
   * - S0
     - lookup taken at the pins
     - input register
   * - S1
     - arbitration, range of the function from the 64-entry table, 8-bit XOR
       fold of the page, bucket = base OR (hash AND mask), forced-miss compare
       against the invalidation in process
     - S2 register (operation, bucket, function, page, tag)
   * - S2
     - bucket to the address pins of the eight way macros, function-enabled
       bit sampled
     - macro address latch
   * - S3
     - macro read
     - capture registers in each slice channel
   * - S4
     - two tag compares and the translation select in each slice, hold
       registers loaded for a read pass, duplicate match against the tracker
       and the install buffer, PLRU row read, same-key compare with the
       operation at S5
     - slice registers (68 bits per slice)
   * - S5
     - OR of the slice translations, function state check, response, pending
       slot write, tracker allocation, PLRU update, way choice of a read pass
     - response register, PLRU write register

Ranges are aligned to their size, so the bucket needs an OR and no adder. Only
68 bits per slice travel to S5 (two match bits, two valid bits, and the 64-bit
translation of the matching way, zero when neither matches), so the final way
select is an OR. The PLRU state (7 bits per bucket, 1,792 flops) is read at S4
and written in the cycle after S5, with forwarding into the next S4 read and
into S5. This keeps the S5 logic off the 256 row gates. The rows have no reset,
because the init sweep writes every row to zero through S5. Lookup and retry
hits touch the PLRU row, and probe hits do not.

The function-enabled bit is sampled when an operation is at S2, ANDed with the
state again at S4, and S5 also checks for a disable that takes effect in the
same cycle. A
lookup that read the array ahead of the last write of its function's enable
sweep is therefore answered ``DISABLED`` rather than hitting an entry that the
sweep was about to clear.

Hit latency
~~~~~~~~~~~

A hit takes six cycles from pin to pin. The example follows a lookup that
transfers at edge 0 while the response port is idle.

.. list-table::
   :header-rows: 1

   * - edge
     - where the lookup is
   * - 0
     - ``dma_req`` transfers into the input register
   * - 1
     - S2 register
   * - 2
     - the way macros latch the address (their clock arrives early, see
       `Macro clock`_)
   * - 3
     - read data in the capture registers
   * - 4
     - slice registers
   * - 5
     - response register, ``dma_rsp_valid`` high
   * - 6
     - the hub takes the response

Responses and answer space
~~~~~~~~~~~~~~~~~~~~~~~~~~

An eight-entry response queue sits behind S5 and is bypassed while empty, so
hits keep their six cycles. Only hits and ``DISABLED`` answers of lookups use
it. Any other lookup takes a slot in the pending request buffer at S5, and its
answer waits in that slot until the response port takes it. The pipeline cannot stall once a macro has been read, so
``dma_req_ready`` admits a lookup only while both the queue and the pending
buffer have room for the lookups at S1 to S5, the one transferring and the one
that ready admits next. While answers to waiters wait, they take every other
response slot. A stalled response port therefore holds back new lookups and
never holds back completions.

Tracker, fills and invalidations
--------------------------------

The rules in this section are the protocol that the tracker keeps. The message
model and the cycle model of the pipeline check them, and the chapter "Protocol
models" lists what the models leave out and where the RTL differs from them.

Tracker entries
~~~~~~~~~~~~~~~

The tracker has ``TRACKER_DEPTH`` entries, set to 16 (see `Tracker depth`_). An
entry holds the function, page and bucket of its request, the answer of its
completion, and a state that goes from free to sending, waiting for the host,
completed, and free again. It owns its function and page from its allocation
until its completion moves on to the install buffer. Requests are sent from the
lowest entry that is due, through an ``ats_req`` register that reloads when it
is empty or taken. The tag carries the request epoch and the entry index. Three
flag bits change what happens to the completion.

.. list-table::
   :header-rows: 1

   * - bit
     - set when
     - effect
   * - stale
     - An overlapping invalidation is compared while the entry is sending,
       waiting or holding its completion.
     - The completion is dropped and the request is sent again. The bit clears
       when the request is loaded into the ``ats_req`` register, and a compare
       in that cycle wins.
   * - cancel
     - An overlapping invalidation is compared in the cycle in which the
       entry's completion is checked.
     - The completion counts as accepted before the invalidation. It answers
       the waiters and installs nothing, and ``inv_cpl`` waits for those
       answers.
   * - dead
     - The function is disabled.
     - The completion is dropped and frees the entry. A request not yet sent
       is still sent, and its completion frees the entry.

Apart from an entry with the cancel bit, no two tracker entries hold the same
function and page.

Misses
~~~~~~

At S4 a lookup is compared with all tracker and install buffer entries, and the
result is registered for S5. S5 settles the lookup by the first of these that
applies:

#. the function is not enabled, so the answer is ``DISABLED``
#. a way matches, so the answer is ``OK`` with the stored translation
#. an install buffer entry matches, and the answer is taken from it
#. the matching tracker entry was freed in the cycle before, and the answer is
   the one that the free broadcasts
#. a tracker entry matches, and the lookup joins it as a waiter
#. the operation just ahead had the same key and allocated, and the lookup joins
   that entry
#. a tracker entry is free and no older miss waits, so the lookup allocates it
   and its request is sent
#. otherwise the lookup waits without an entry

A lookup with the forced-miss flag skips the second and third case and does not
join an entry with the cancel bit. A lookup that matches a stale entry joins it
and gets the answer of the request that the entry sends again.

The S4 compare cannot see an entry that the operation at S5 allocates in the
same cycle, so a same-key bit is formed at S4 and the allocation is bypassed at
S5. A free is seen the other way round. The entry was still there at S4, and S5
takes the answer from the broadcast of the free. Two back-to-back misses to one
page therefore send one request, and a lookup whose entry left while it was in
flight finds either the broadcast or the install buffer entry.

A waiter sits in the pending request buffer (``2 * TRACKER_DEPTH`` slots) with
its DMA tag and the index of its entry. The answer of a freed entry is broadcast
in the cycle after the free, and the slots linked to the entry copy it. Each
waiter then holds its answer until the response port takes it.

Misses without an entry
~~~~~~~~~~~~~~~~~~~~~~~

A miss that cannot allocate keeps its page and bucket in its pending slot, and
the slot number goes into a FIFO. While a tracker entry is free, the oldest such
slot goes round the pipeline again as a retry and is matched afresh at S4. It
may then hit, join an entry or the install buffer, allocate, or wait again at
the tail of the FIFO. Retries are issued only while the free tracker entries
outnumber the retries in flight, so a retry seldom finds the tracker full. A new
miss does not allocate while any miss without an entry or retry waits, which
keeps allocation in arrival order.

Misses without an entry are not compared with each other until they go round.
For example, with all 16 entries busy, lookups of pages A, B and A miss in a row
and all three wait. When an entry frees, the first A allocates it, and the
second A joins that entry on its retry. If the first A has already been
answered, installed and left the install buffer by then, the second A hits the
array. Only if its retry misses as well does it send a second request, and the
install rule below keeps the array correct in that case.

Probes from the prefetch engine take the same path without a pending slot. A
probe that misses allocates only while more than a quarter of the tracker is
free and no miss without an entry or retry waits, and is dropped otherwise.

Fills
~~~~~

A completion is captured in a register at the pins and checked in the next
cycle against the epoch, the epoch guard and its entry, which must be waiting.
An accepted completion stays in its entry until the four-entry install buffer
has room. Completed entries leave in the order of their completions, through a
16-deep FIFO of entry numbers, so that a busy low entry cannot hold back the
others. The entry is freed as the completion moves, so with room in the install
buffer it is held for one host round trip and about three cycles. Stale and dead
entries leave without waiting for room. A stale entry of an enabled function is
set to send again and keeps its waiters, and a dead entry is freed with the
answer ``DISABLED``.

An install buffer entry holds the function, page, bucket, answer and a cancel
bit, and asks for the read-modify-write slot. Two passes are needed because the
macros have no write mask and the partner way in the word must be kept. The read
pass compares the tags of the whole bucket and picks the way to write as
follows:

#. the lowest way that already holds the same function and page
#. else the lowest invalid way
#. else the PLRU way

The written way becomes the most recently used. A completion for a 2 MB or 1 GB
page is installed as the 4 KB page that was asked for.

An entry stays visible to the S4 match for six cycles after its write pass has
been at S2, and a lookup that matches it is answered from it. A lookup that read
the bucket just before the write is therefore neither lost nor sent to the host
again. An error completion answers the waiters with ``HOST_ERROR``, installs
nothing, and stays visible for six cycles from its entry so that late matches
get the same answer. A cancelled entry also skips the array, and it answers no
lookup. When the cancel arrives between the read and the write pass, the write
keeps its slot and writes nothing, which keeps the cancel bit off the S1 grant
logic.

Invalidations
~~~~~~~~~~~~~

One invalidation is processed at a time. The range mask is formed from the
request pins as the request is accepted. It is all ones for a global request
and the ATS size mask for a range. We call the cycle after the accepting edge
the compare cycle. In it, a page-masked compare across the tracker, the install
buffer and the completion register acts on everything that overlaps:

* a tracker entry is marked stale
* an install buffer entry is cancelled
* a completion that transferred at the same edge as the invalidation, and is
  checked in the compare cycle, sets the cancel bit of its entry instead
* a completion that leaves the tracker for the install buffer in the compare
  cycle is written there cancelled

A completion that transfers at a later edge finds its entry stale. For example,
with ``inv_req`` at edge 10 the compare runs between edges 10 and 11. A
completion that transferred at edge 10 counts as accepted before the
invalidation, and one that transfers at edge 11 is stale. A lookup that
transferred at edge 10 is at S1 in the compare cycle and may still be answered
with the old translation, before ``inv_cpl``.

From the cycle after the compare cycle until ``inv_cpl`` transfers, every
operation at S1 that overlaps the range carries a forced-miss flag down the
pipeline. The engine reads the function's range from the table during the
compare and then scans the bucket of the page, or every bucket of the range for
a multi-page or global request. A scan reads only the tag macros, and writes a
word back only when a way matches, with the valid bits of the matching ways
cleared.

``inv_cpl`` is sent once all of the following hold:

* the last write of the scan was at S2 four cycles before, so it has passed S5
  (when the last bucket needs no write, its read counts instead)
* no answer marked for the invalidation is left in the block
* no tracker entry with the cancel bit is left

An answer is marked when it is held anywhere in the block (response queue,
response register, pending buffer slot or answer register) during the compare
cycle or the four cycles after it. This window covers the lookups that entered
S1 up to the compare cycle, because they reach S5 within four cycles, and the
completion that left the tracker in the compare cycle, whose answer is broadcast
after it. The answers from an entry with the cancel bit are marked whenever they
come. A lookup that joins an entry is not marked, because its answer comes from
the host. A stale entry counts as clear once marked, because its completion can
no longer install or answer, so the invalidation never waits for the host. It
can wait for ``dma_rsp_ready``, since the marked answers leave through the
response port.

Function disable and enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A disable takes effect in the cycle after its register write. The function's
tracker entries become dead and its install buffer entries are cancelled, and a
completion of the function that leaves the tracker in that cycle installs
nothing and answers ``DISABLED``. Its waiters and its misses without an entry
are answered with ``DISABLED`` at once. A lookup or retry of the function still
in the pipeline gets ``DISABLED`` at S5 and allocates nothing.

Enables wait in a list linked through a next pointer per function, so an enable
appends at the tail and a disable unlinks a function from anywhere in one cycle.
The function at the head starts its sweep once it has no tracker entry (dead
ones included), no install buffer entry and no pending slot that still waits. Lookups in S0
to S5 need no wait, because the function is not enabled and they are answered
``DISABLED``. The sweep reads the function's range as it starts, then reads
every bucket of the range and clears the ways that hold the function's entries,
in 5 to 7 cycles per bucket. The function becomes enabled at the edge after its
last bucket is done. A disable of the function at the head stops the sweep once
the operation in flight has finished.

The invalidation compare, the enable sweep and ``FUNC_RANGE`` reads share one
read port for the ranges. A ``FUNC_RANGE`` read waits a cycle while the compare
holds it, and the sweep puts off its range read for a cycle when a register read
takes the port.

Core reset and the request epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone loses the tracker, but the host can still answer requests
sent before it. The two-bit request epoch advances in the first cycle of each
core reset and is cleared only by ``por_n``, and a completion of another epoch
is dropped. After four core resets the epoch value comes round again, so we also
count, for each epoch value, the requests sent and not yet answered, in flops
that only ``por_n`` clears. A guard bit is set by each core reset and drops once
the count of the current epoch value is zero, which takes one cycle when nothing
is outstanding. While it is up, no ``ats_req`` is sent and all completions are
dropped and counted off. A completion from before the reset therefore cannot be
taken for a request of the new epoch.

The function, ITag, page and mask of an accepted invalidation that has not
completed sit in flops that no reset touches, and the bit that says one is held
is cleared only by ``por_n`` and by the ``inv_cpl`` transfer. After a core reset alone, the forced-miss flag stays up for the held
invalidation and its ``inv_cpl`` is sent once the init sweep ends. At that point
every bucket is clear and every earlier completion is of an old epoch, so
nothing from before the invalidation can answer a lookup.

The init sweep writes all 256 buckets invalid, one a cycle, after each core
reset and after each BIST run. Until it ends ``dma_req_ready``, ``db_ready`` and
``inv_req_ready`` stay low.

Register path and prefetch
--------------------------

Register bridge
~~~~~~~~~~~~~~~

The AHB-Lite slave on ``fab_clk`` checks the size and alignment of a transfer
and passes it to the core through a four-phase request and acknowledge
handshake, with an ``atc_sync`` in each direction. The address, write data and
answer are held in flops without reset behind clock gates, and the far side
reads them only while the handshake says they are stable. The core decode
answers ERROR for an address outside the map.

Both ends of the handshake are cleared only by ``por_n``, so a domain reset does
not break a transfer in flight. After a fabric reset the access still finishes
in the core and its answer is discarded, and the slave starts no new access
until the bridge is idle. While the core is in reset, the core end answers ERROR
after the normal round trip.

Ring contexts
~~~~~~~~~~~~~

Each ring has one 128-bit word in the context macro, and its four registers are
the four 32-bit lanes of the word. The register port and the prefetch engine
share the macro through an arbiter that makes each access one whole read, hold
and write sequence, and the two clients take turns, so neither waits for more
than one operation. A register write merges its lane into the word just read. A
doorbell's context read writes back the new last prefetched index in the same
operation, so a write-back cannot overwrite a register write that completed
after its read.

Whether a ring's last prefetched index is valid is kept in a 256-bit run-valid
vector in flops, because clearing it in the macro would take a sweep. A core
reset and a BIST run clear the vector, a register write to the ring clears its
bit, and a prefetch write-back sets it.

Prefetch
~~~~~~~~

A doorbell is taken while the engine is idle. Its context read gives the ring's
base, size, stride, function and prefetch depth. The window starts at the head
and covers the smaller of the depth and the ring size. When the ring has run
state and its last prefetched index lies in the window, the window starts after
that index instead. The engine walks the pages that the window touches and
sends one probe per page. A window that wraps is walked as two segments, and the
second stops short of the first page of the first. A doorbell for a disabled
ring or function writes nothing back and sends no probe.

Size and area
-------------

The plan estimated about 14,200 flops and 7,300 um2 of cells at 32 tracker
entries, with some 32,000 logic cells, and about 50,000 cells after placement.
The first synthesis mapped about twice that (run record "First synthesis and the
tracker depth").

.. list-table:: First synthesis against the estimate
   :header-rows: 1

   * - quantity
     - plan at 32 entries (estimate)
     - synthesis at 32 entries
     - synthesis at 16 entries
   * - mapped cells
     - about 46,000
     - 123,132
     - 94,246
   * - flops
     - about 14,200
     - 19,034
     - 13,858
   * - cell area (um2)
     - 7,300
     - 15,635
     - 11,706

The estimate went wrong in two places. Each tracker entry costs about 1,800
cells rather than 500, because it brings two pending buffer slots and holds its
completion until the install buffer has room. The macro wrappers' BIST compare
(15,408 cells) and the function table (about 13,000) were not counted at all.
The per-unit counts are in the run record.

The core RTL has since been changed for timing and area, and those changes are
not yet in a run record.

Tracker depth
~~~~~~~~~~~~~

Tracker depth moves area most, and miss throughput is the depth per host round
trip while the installs keep up. With the testbench host answering 256 cycles
after each request, an entry is held for about 260 cycles, so 16 entries
complete about 15.8 misses per 256 cycles (estimate). Installs cap the miss
rate at about one per 7 cycles, whatever the depth: a completion leaves its
entry only as the install buffer drains, and one read-modify-write is in flight
at a time (6 cycles on an idle pipeline). At the testbench's 256-cycle round
trip the miss-rate goal of 95% of the depth therefore holds only up to the
depth whose 95% reaches that ceiling of about 36 to 39 misses per 256 cycles.
The workload run gave 97% at depth 32, 96% at depth 40 and 76% at depth 48
(run record "Lookup port closure bound"). A larger depth helps only with a
longer round trip. The plan set the depth to the value whose count comes
nearest 50,000 placed cells. Both synthesized depths are far above that, so
``TRACKER_DEPTH`` is 16, set in ``atc_pkg`` and nowhere else.

First placement
~~~~~~~~~~~~~~~

The first placement used the floorplan below (254 x 159 um) with the scan flop
swap and the power grid (run record "First placement of the full design").

.. list-table:: First placement, second run
   :header-rows: 1

   * - item
     - result
   * - placed cells
     - 100,018
   * - utilization of the core
     - 66.0% of 39,432 um2
   * - WNS at SS
     - -253.5 ps
   * - TNS at SS
     - -198.6 ns
   * - failing endpoints
     - 3,535
   * - cells by threshold
     - 85.4% LVT, 0.9% RVT, 13.8% SLVT

Timing was taken in ``func`` mode at SS with ideal clocks and placement
parasitics. The open paths are listed under `Open paths`_.

Utilization
~~~~~~~~~~~

Utilization is the area of the placed standard cells (taps included, fill and
decap not) and the macros, over the core area, measured on the routed database.
The outline is frozen at RTL freeze from the routed area of the first full pass,
so that the final design is at 53%. The placed trial alone, at 66.0% of
39,432 um2, uses about 26,000 um2. At 53% that needs about 49,100 um2 of core,
or 280 x 175 um at 1.6:1 and a die of about 283 x 177 um (estimate). The clock
tree, hold buffers and repair after routing will add to this, so the routed area
decides.

The first full pass (runs/008) routed 13,916 um2 of standard cells (99,355
cells), 169 um2 of taps and the 12,640 um2 of macros, 67.8% of the 39,432 um2
core. Taps scale with the core at 0.43% of its area, so 53% needs
(13,916 + 12,640) / (0.53 - 0.0043), about 50,500 um2 of core. At 1.6:1 that
is a core of about 284.8 x 177.0 um and, with the present margins, a die of
287.0 x 179.4 um, long side north. That outline is the proposal for the final
design. Its area rests on this pass's repair, and a larger core needs fewer
repair buffers, so it may land a little under 53%.

Floorplan
---------

Outline
~~~~~~~

The macros take 9 x 16.72 um x 84 um = 12,640 um2. The first floorplan was
derived from the plan's estimate. We added 20% to the synthesized cells for scan
flops, taps, the clock tree, repair and hold buffers, which gave (7,300 x 1.2 +
12,640) / 0.53 = 40,380 um2. At 1.6:1 with the long side north that is 254 um by
159 um. The core sits four rows (1.08 um) inside the die on every side, 251.8 um
by 156.8 um. It served the placement trials and the first full pass. From the
second full pass the die is 287.0 x 179.4 um (core 284.84 x 177.24 um), the
outline derived under `Utilization`_ from the routed area of the first.

Scan flops alone add 0.073 um2 per flop, about 1,000 um2 at the synthesized
flop count.

Macro row
~~~~~~~~~

The macros stand upright in one row, flush with the south core edge. The macro
pins are all on one long edge on M4, with read data at one end, write data in
the middle, and address, enables and clock at the other end. Each macro is
flipped so that its read data pins are at the north end, next to the logic band.
The tag and translation macros of a slice face each other across a 15 um
channel, and slices sit back to back with no rows between them, since rows
narrower than 14 um get no taps. The context macro's pins face west across a
channel of its own, toward the register bridge and the prefetch engine.

.. list-table:: Macro row, west to east (x from the west core edge)
   :header-rows: 1

   * - macro
     - x (um)
     - orientation
     - pins face
   * - channel of the context macro
     - 0 to 15.01
     -
     -
   * - context
     - 15.01 to 31.73
     - MX
     - west
   * - slice 0 tag
     - 31.73 to 48.45
     - R180
     - east
   * - slice 0 translation
     - 63.46 to 80.18
     - MX
     - west
   * - slice 1 tag and translation
     - 80.18 to 96.90, 111.92 to 128.64
     - R180, MX
     - east, west
   * - slice 2 tag and translation
     - 128.64 to 145.36, 160.37 to 177.09
     - R180, MX
     - east, west
   * - slice 3 tag and translation
     - 177.09 to 193.81, 208.82 to 225.54
     - R180, MX
     - east, west

The channels are 15.012 um, a whole number of sites. The row is 225.5 um long
and leaves a strip of rows 26.3 um wide at its east end. The channel width comes
from its vertical wires. The capture registers, tag compares, translation
select, hold registers and write merge of each slice are placed in its channel,
next to the read data pins. The channel then carries down from the band
128 bits of install data, the 110-bit S4 key (function, page and mask) and
about 40 address, control and BIST wires, and carries 70 result and fail bits up
to it, about 350 wires (estimate). M3 and M5 give 48 vertical tracks per micron
together, and at half use 350 wires need 14.6 um, so we take 15 um.

Logic band
~~~~~~~~~~

The band above the macro row is 156.8 - 84 - 1 = 71.8 um high after the 1 um
macro halo in the first outline, and 177.24 - 84 - 1 = 92.2 um in the second.
It holds the pipeline. The prefetch engine sits above the context
macro, the front end and the response queue in the north-west, and the tracker,
the install and pending buffers and the invalidation engine in the north-east,
under the host pins. The register interface, the TAP and BIST sit beside the
west pins. In the placed trial the standard cells took about 13,400 um2 of the
roughly 26,500 um2 outside the macros, about half.

Pins
~~~~

The wide channels meet the north edge in the order of the hub's and the host
interface's port lists, from west to east: ``db_``, ``dma_req_``, ``dma_rsp_``,
then ``ats_req_``, ``ats_cpl_``, ``inv_req_`` and ``inv_cpl_``. Within a channel
the payload fields follow the interface specification from bit 0 upward, west
to east, then valid, then ready. Four empty slots separate the channels. The
host's 96-bit completion and invalidation words carry reserved bits, which end
at the host interface's edge and have no pins here. AHB, TAP, scan, clocks and
resets are on the west edge, from north to south in that order, all within the
band, because the macro row fills the southern 85 um of the core.

.. list-table:: Pin count and edge length
   :header-rows: 1

   * - edge
     - groups
     - pins
     - layer and pitch
     - length used
     - length available
   * - north
     - ``db_`` 26, ``dma_req_`` 82, ``dma_rsp_`` 74, ``ats_req_`` 68,
       ``ats_cpl_`` 74, ``inv_req_`` 67, ``inv_cpl_`` 13
     - 404
     - M5, 0.576 um (one track in 12)
     - 246.0 um with the gaps
     - 287.0 um
   * - west
     - AHB 88, TAP 5, scan 17, clocks 2, resets 3
     - 115
     - M4, 0.576 um (one track in 12)
     - 66.2 um
     - 92.2 um of band

At the minimum M5 pitch of 0.048 um the north pins would need only 19.4 um, so
the pitch can follow the partners' pins at integration.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - logic
   * - ``core_clk``
     - 888.889 ps (1.125 GHz)
     - 25 / 8 ps
     - lookup pipeline, tracker, engines, macros, BIST
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 60 / 8 ps
     - AHB-Lite slave and its side of the register bridge
   * - ``tck``
     - 20 ns (50 MHz)
     - 500 / 8 ps
     - TAP and its data registers

The three clocks are asynchronous to each other. The ``core_clk`` tree is driven
from the west edge along the band, with a branch down each macro channel to the
macro clock pins at the south end of the row. The ``fab_clk`` and ``tck`` trees
are small and stay in the west.

Sign-off limits the slew at every register's clock pin to 60 ps at TT, while
the tree stage and the later repairs time SS and FF only. A leaf whose
cluster holds one register far from the others breaks it through the wire
alone (61.5 ps at 63 um in runs/018), and neither the tree stage's nor global
route's estimate picks that leaf (runs/019). So the tree stage bounds the
span of a leaf instead: right after the tree is built, every leaf buffer whose
farthest register lies more than 40 um from it moves to the centre of its
registers' bounding box, before any wire exists, and the legalization of the
stage places it (``FLOW_TREE_LEAF_SPAN``). The ECO stage's clock slew step,
which moves such a leaf buffer on the routed database and reroutes its nets,
is off by default, since that reroute did not converge (runs/019).

Modes
~~~~~

The fabric flops are clocked through a test clock mux that selects the
``core_clk`` pin when ``test_mode`` and ``scan_en`` are both high, so shift uses
one pin and capture uses each domain's own clock. The tester stops both clocks
while ``scan_en`` changes, which is the written reason for holding ``scan_en``
constant in each mode. Sign-off timing uses five modes, held by case analysis on
``scan_en`` (a port), ``test_mode`` (the output of the TAP's scan configuration
flop) and the BIST engine's active flop.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - BIST active
     - clocks
     - port budgets
   * - ``func``
     - 0
     - 0
     - 0
     - core 888.889 ps, fabric 2.5 ns, TCK 20 ns
     - all functional ports and TAP
   * - ``bist``
     - 0
     - 0
     - 1
     - as ``func``
     - all functional ports and TAP
   * - ``shift``
     - 1
     - 1
     - 0
     - 5 ns on the ``core_clk`` pin for core and fabric flops, TCK 20 ns
     - scan ports and TAP
   * - ``capture``
     - 1
     - 0
     - 0
     - core 888.889 ps and fabric 2.5 ns, each on its own pin
     - all functional ports and TAP
   * - ``tap``
     - 1
     - 0
     - 0
     - TCK 20 ns, core and fabric at the tester's slow rate (20 ns)
     - TAP

In ``func`` the BIST flop is held at 0 because the macro wrappers select the
functional ports whenever no run is active. In ``bist`` it is held at 1, so the
March engine's paths into the macros are timed at speed.

Macro clock
~~~~~~~~~~~

The macro inputs need 50 ps of hold at every corner, on 9 x (8 address + 128
write data + write enable + chip enable) = 1,242 pins. We take the macro clock
branch off the trunk ahead of the register leaves, so that the macro clock pins
see the clock at least 40 ps before their launching registers at FF. Buffer
delay at FF is about 0.58 of that at SS, so the same branch is about 70 ps early
at SS.

At FF, with the 10% derate on the macro, hold needs 55 ps plus 8 ps of
uncertainty. A launching flop gives about 28 ps of clock-to-output after the 5%
early derate, so with the 40 ps advance a wire of zero length still passes by
5.5 ps. Without the advance each pin would need about 36 ps of extra delay, some
3,000 hold buffers in the channels beside the pins. Pins that still fall short
get hold buffers, counted in the hold-buffer budget. The advance costs the
address path (S2) 70 ps at SS and gives the read path (S3) the same, and both
keep the most slack of any stage.

In the flow each macro's clock pin is taken off the tree before it is built
and driven by a BUFx12 of its own beside the pin. That buffer's input taps the
register tree at the net whose measured arrival puts the macro about 57 ps
ahead of the registers' mean at FF; a macro that lands outside 45 to 70 ps
takes another tap, and the taps are chosen again once the stage's legalization
has moved the buffers that it placed (runs/020). A branch hung on the root
instead was 140 to 180 ps early at SS and failed the write paths (runs/007).
The first full pass gave 46 to 59 ps at FF and 85 to 105 ps at SS (runs/007),
more than the 70 ps estimated here, because the register tree's levels scale
more from FF to SS than the one buffer of the branch does.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``fab_clk``
     - ``core_clk``
     - bridge request
     - two-stage synchronizer (``atc_sync``)
   * - ``fab_clk``
     - ``core_clk``
     - held address, write data and direction of the bridge
     - qualified by the synchronized request
   * - ``core_clk``
     - ``fab_clk``
     - bridge acknowledge
     - two-stage synchronizer
   * - ``core_clk``
     - ``fab_clk``
     - read data and error flag of the bridge
     - qualified by the synchronized acknowledge
   * - ``tck``
     - ``core_clk``
     - BIST request
     - two-stage synchronizer
   * - ``core_clk``
     - ``tck``
     - BIST acknowledge, done, pass and the nine fail flags
     - one 12-bit ``atc_sync``, with pass and the flags shown only while the
       synchronized done is high
   * - ``tck``
     - ``core_clk``, ``fab_clk``
     - ``test_mode``, clock-gate override
     - static, written by the tester before the test clocks start
   * - pins
     - ``core_clk``, ``fab_clk``
     - ``por_n``, ``core_rst_n``, ``fab_rst_n``
     - reset synchronizer and two plain flops
   * - pins
     - ``tck``
     - ``trst_n`` AND ``por_n``
     - asynchronous reset of the TAP flops (see `Resets`_)

The bridge uses a four-phase handshake, and ``ahb_hreadyout`` stays low until
the acknowledge returns. The BIST request is a four-phase handshake of the same
kind, held on the TCK side until its acknowledge returns.

The fail flags settle before done rises, but pass is set at the same core edge
as done. A ``BIST_STATUS`` capture in the TCK cycle in which done has just come
through can therefore show pass a TCK cycle late, and a second read is exact.

Timing budgets
--------------

Pipeline stages
~~~~~~~~~~~~~~~

Every stage from S1 to S5 has one cycle at SS. The budget below takes the
SDFHx1 LVT flop at SS (67 ps clock-to-output at 2 fF, 25 ps setup), 25 ps of
setup uncertainty, a 5% late derate on the data path, and about 10 ps for the
5% derate on the clock paths below their common point (estimate). The macro has
only a typical Liberty view, so its 218 ps clock-to-output and 50 ps setup are
derated by 10% to 240 ps and 55 ps. Its macro clock is 70 ps early at SS.

The time left for logic and wire in each kind of stage is then:

* flop to flop: (888.9 - 25 - 10 - 25) / 1.05 - 67 = 722 ps
* S2, where the capture clock is early and the setup is the macro's:
  (888.9 - 70 - 25 - 10 - 55) / 1.05 - 67 = 627 ps
* S3, where the launch is early and the clock-to-output is the macro's:
  (888.9 + 70 - 25 - 10 - 25 - 240) / 1.05 = 628 ps

.. list-table:: Stage budget at SS (logic estimates)
   :header-rows: 1

   * - stage
     - available for logic and wire
     - expected use
     - path to watch
   * - S1
     - 722 ps
     - function to range table (64:1 mux, about 290 ps with its select fanout),
       mask and OR (100 ps), arbiter select (60 ps), wire (80 ps), about 530 ps
     - yes
   * - S2
     - 627 ps
     - bucket fanout to 80 address and enable pins at the south end of the row,
       and install data to the write data pins, up to 300 um of buffered wire,
       about 250 ps
     - no
   * - S3
     - 628 ps
     - read data across the channel into the capture registers, about 40 ps
     - no
   * - S4
     - 722 ps
     - tag compare and translation select in the slices, about 150 ps.
       Duplicate match of the lookup key against the 16 tracker and 4 install
       buffer entries, with its fanout and the encode of the hit, and the
       PLRU read of one of 256 rows, under 360 ps
     - yes
   * - S5
     - 722 ps
     - OR of the slice translations, format, way choice and PLRU update into
       its register, free-entry search, the bypasses and the pending slot
       write, about 500 ps
     - yes

Ports
~~~~~

A port's internal time is its clock period less the external delay and the setup
uncertainty, counted from the mean clock arrival at the port registers. Inputs
are driven by ``BUFx2_ASAP7_75t_R``, and outputs carry 4 fF toward the abutting
hub and 10 fF across the channel to the host interface.

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - external delay
     - uncertainty
     - internal time
   * - ``dma_req_``, ``dma_rsp_``
     - 888.889 ps
     - 355 ps
     - 25 ps
     - 509 ps
   * - ``ats_req_``, ``ats_cpl_``, ``inv_req_``, ``inv_cpl_``
     - 888.889 ps
     - 445 ps
     - 25 ps
     - 419 ps
   * - ``db_``
     - 888.889 ps
     - 400 ps
     - 25 ps
     - 464 ps
   * - ``ahb_``
     - 2.5 ns
     - 1.1 ns
     - 60 ps
     - 1.34 ns
   * - ``tdi``, ``tms``
     - 20 ns
     - 10 ns
     - 0.5 ns
     - 9.5 ns
   * - ``tdo``
     - 20 ns
     - 10 ns
     - 0.5 ns
     - 9.5 ns (falling edge to falling edge)

Every port is registered at the pin, so most of these paths are a buffer, a
short wire and a flop. The ready inputs are the exception. ``dma_rsp_ready``
enables the response register and the queue pointers, and ``ats_req_ready``
updates the request register and the sent state of the tracker. Both fan out to
about 80 flops within their 509 ps and 419 ps. ``dma_req_valid`` reaches the
admission flop too, as the last select of the answer room and of the free S1
slots, which are formed for both outcomes of the transfer. ``dma_req_ready`` is
the AND of the admission flop and the reset, init and BIST flops, so no
pipeline logic lies on its path.

TDO
~~~

TDI and TMS are sampled on the rising edge of TCK, and TDO changes on the
falling edge as IEEE 1149.1 requires. With TCK at 20 ns, TDO is launched at
10 ns. Against a rising-edge strobe at 20 ns it would be required by 20 - 10 -
0.5 = 9.5 ns, half a nanosecond before it is launched. The tester strobes TDO at
the next falling edge, so its 10 ns output delay counts against the falling edge
(``set_output_delay -clock_fall``). TDO is then required by 30 - 10 - 0.5 =
19.5 ns and has 9.5 ns for its flop and buffer.

Open paths
~~~~~~~~~~

The first placement missed timing by 253.5 ps at SS (run record "First placement
of the full design"), against an aim of -44 ps at that stage. The misses were
RTL paths. After the changes in the table below and two more rounds, the third
placement met setup at SS with 9.1 ps to spare and no failing endpoint (run
record "Third placement: setup met at SS"), with ideal clocks. The second round
followed the second placement (-209.5 ps), whose worst paths ran from the
slices' tag match through the S5 decision into the function table's shared read
port: ``sweep_done`` and the scan read port are now registered, and an
invalidation takes its range one cycle after the compare. The pending buffer's
entryless head, its answer search and the count of retries in flight are
registered too.

.. list-table::
   :header-rows: 1

   * - path in the placed trial
     - change in the RTL since
   * - S1 grant, from the arbiter's registered context index through 27 levels
       into the lookup skid buffer (-253.5 ps)
     - The skid buffer is gone. A lookup always takes the slot after its
       transfer, and ``dma_req_ready`` comes from a flop set a cycle ahead. A
       cancelled install keeps its write slot, so the cancel bit is off the
       grant logic. The enable sweep's request no longer waits on the abort
       decode.
   * - the arbiter into 581 failing endpoints in the function table
     - Lookups and probes share one table read port, and ``FUNC_RANGE`` reads
       borrow the scan port, which removes two 64-way reads.
   * - one control register with 2,144 failing endpoints in the pending request
       buffer
     - The head of the entryless FIFO has its own register, so the retry select
       no longer starts with a FIFO read.
   * - 358 failing endpoints inside the install buffer
     - No change of its own. The install buffer's cancel bits hold the worst
       placed slack of the third placement (+9.1 ps).
   * - PLRU row gates and read register, S5 way choice into the slice write
       enables
     - The S5 PLRU result is registered and written a cycle later, and the
       forwarding muxes use a separate copy of the pending write, off the
       256-row data net.

Fabric and TCK paths met with 1.1 ns and 9.3 ns to spare. Hold and the fast
corner were not looked at.

Resets
------

The core and fabric domains each have an active-low reset pin, ANDed with
``por_n``. It goes through a reset synchronizer (asynchronous assertion,
synchronous release) followed by two flops with no asynchronous reset. Every
synchronous reset in the domain and the gating of its ready signals come from
the second flop, so assertion and release are both synchronous and timed as
ordinary paths. Ready falls at the same edge at which the logic behind the port
enters reset, and no transfer is taken by logic in reset. The output registers
of ``ats_req``, ``dma_rsp`` and ``inv_cpl`` clear one edge into the reset, so
their valid signals are also gated by the reset. ``por_n`` alone has a
synchronizer of the same kind in each domain, which makes four instances of
``atc_reset_sync``. The core's clears the request epoch, the per-epoch counts,
the epoch guard, the held invalidation and the core end of the register bridge,
and the fabric's clears the fabric end.

The TAP flops are the exception to the synchronous rule. They take ``trst_n``
AND ``por_n`` directly as an asynchronous reset, because IEEE 1149.1 requires
TRST* to reset the TAP without TCK. The release needs no synchronizer as long as
the tester holds TMS high while it releases ``trst_n``, because the TAP then
stays in Test-Logic-Reset on whichever edge each flop leaves reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``core_rst_n``
     - Clears the pipeline, response queue, tracker, pending and install
       buffers, function table and states, and the run-valid vector. The epoch
       advances and the held invalidation is kept. The init sweep then writes
       all 256 buckets invalid in 256 cycles. A BIST run in progress is ended,
       and BIST_STATUS reads not done until the next run. A register access
       that reaches the core during the reset gets ERROR.
   * - ``fab_rst_n``
     - Returns the AHB slave to idle. An access already in the bridge completes
       in the core, and its answer is dropped. The slave starts no new access
       until the bridge is idle. The held address and data have no reset,
       because they are loaded when a transfer starts and read only while the
       request is high.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and clears
       ``test_mode``, the clock-gate override and the BIST start. A BIST run in
       the core continues and its result can be read afterwards.
   * - ``por_n``
     - All of the above, and clears the epoch, its counters, the held
       invalidation and both ends of the bridge handshake.

Power grid and IR drop
----------------------

Static IR drop must be within 3% per rail at 1.25 times the power of the
workload (full-rate lookups with prefetch and invalidations). Static drop scales
with current, so we sign off 3% / 1.25 = 2.4% at the workload's power, at SS,
with 3.5 mW per macro. At 0.63 V that is 15.1 mV on each rail. The bumps sit
directly over the block, so no other level's drop is added and the whole 2.4%
belongs to it.

The workload draws 52 mW at SS with 3.5 mW per macro, which is 83 mA on each
rail. The macros take 31.5 mW of it (50 mA), all in the south half of the die.
That figure is the sign-off power of the third pass (81.0 mW, runs/010) less the
3.2 mW per macro that the command then added on top of each macro's own 3.2 mW,
so it was an estimate until a sign-off run measured it. The release run
(runs/016) measured 52.8 mW, 31.5 mW of it in the macros.

The grid has these layers:

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of each rail (um)
   * - M1, M2
     - rails along every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the whole core, also meeting the macros' M4 rails
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 10.8
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 12.5
   * - M9
     - vertical straps under the bump columns, five 2 um straps at 3 um
       under each column after the route (see below)
     - 1.6, then 5 x 2.0
     - 50

The bumps form a checkerboard with each rail on a 50 um pitch, about 15 bumps
per rail over the core, so M9 stays at the bump pitch. M8 carries no signal
wires, so its straps can be as dense as the drop needs without costing a routing
track. We chose the M8 pitch from a static analysis of the third pass's database
with each instance's sign-off power from that run and 3.5 mW per macro, fed over
the M9 straps like the sign-off check (estimates, runs/011):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - third pass (M8 at 50 um)
     - 3.04%
     - 2.08%
   * - M6 at 5.4 um
     - 2.67%
     -
   * - M8 at 12.5 um (chosen)
     - 1.52%
     - 1.25%
   * - M6 at 5.4 um and M8 at 12.5 um
     - 1.32%
     - 1.14%

With M8 at the bump pitch, the worst drop was at the macro row's south edge.
Between two M9 straps of a rail, the current runs along M8 for up to 25 um, and
four times as many M8 straps share it. Doubling M6 helps little, since M6 runs
parallel to M8. The same analysis gave 4.58% on VDD at the third
pass's powers, against 4.45% from the sign-off check, so it reads about 3% high.

Those figures fed each rail over the whole length of its M9 straps, which
hides the drop along M9 between bumps. The sign-off check now feeds each rail
at its bumps only (``scripts/ir/bump_sites.tcl``): the checkerboard above,
with the array at two north-south positions, since the chip places it. In
position a the first ``VDD`` row lies as far above the core's south edge as
the first ``VDD`` column is from its west edge (``VDD`` rows at y = 37.8,
87.8 and 137.8 um, 15 bumps, and 24 ``VSS`` bumps), and position b is 25 um
north of it (20 ``VDD`` and 18 ``VSS`` bumps). A bump lands on the straps
under its pad, which we take as 16 um square, so each bump feeds the check
at points 3.5 um apart on every strap of its column under the pad.

With one point for each bump, the release layout read 3.86% on ``VDD`` in
position a. The drop map shows the cause. The macro row draws 50 mA in the
south half, the five ``VDD`` bumps of the row at y = 37.8 um carry 38 of the
83 mA, and each bump's current enters a single 1.6 um strap and runs along M9
and M8 to the south edge, 36 um away, where the worst cell sits (the clock
buffer of slice 0's tag macro at (51.1, 1.9) um). A wider strap would break
the kit's 2 um limit on M9 width, so after the route each M9 strap becomes
five 2 um straps at 3 um, 14 um across, with five times the M8 to M9 vias
(``flow/straps.tcl``). M8 and M9 carry no signal wire, so nothing is rerouted.

.. list-table:: Static drop at 52.8 mW, SS (sign-off ir check)
   :header-rows: 1

   * - M9 under each column
     - bump landing
     - position a, VDD / VSS
     - position b, VDD / VSS
   * - one 1.6 um strap
     - one point
     - 3.86% / 1.53%
     - 3.06% / 2.10%
   * - one 1.6 um strap
     - 16 um pad
     - 1.78% / 1.41%
     - 1.66% / 2.00%
   * - five 2 um straps
     - one point
     - 3.02% / 1.33%
     - 2.56% / 1.62%
   * - five 2 um straps (signed off)
     - 16 um pad
     - 1.41% / 1.14%
     - 1.35% / 1.37%

Position a is the worse one and is the position signed off. Most of what a
single point adds is the crowding where one bump's current enters one strap,
so the pad size is an assumption that the chip has to keep: a bump must land
on the whole bundle of its column over at least 16 um. A smaller landing was not checked.

Production test
---------------

Scan
~~~~

The scan swap after the floorplan replaces each flop that has a scan twin with
``SDFHx1`` (``SDFLx1`` for a falling-edge flop), except the TAP's flops and the
four flops of each reset synchronizer. The TAP flops are not scanned because
the TAP sets up test mode and shifting them would change it. The reset
synchronizers, the two plain flops after each included, stay out so that the
domain resets do not move while the chains shift. Capture therefore cannot
drive the resets from scan data.

There are eight chains, one for each region of the die. The regions are eight
vertical strips whose boundaries are set after placement so that each holds the
same number of flops, and a slice channel belongs to the strip above it. Within
a chain the flops are ordered by placement inside clock-tree leaf groups after
CTS, so that hops are short and most share a leaf buffer, which keeps shift hold
at FF. The chains are within one flop of each other in length, about 1,730 flops
each at the flop count of the first synthesis (estimate), or 8.7 us per load at
200 MHz. ``SDFHx1`` has only a QN output, so the data inverts at every flop, and
the shift simulation must expect that. The chains are stitched after placement.
Until then each scan flop's SI takes its QN output, and ``scan_out`` is tied low
in the RTL.

A chain passes between the core and fabric domains only through a ``DLLx1``
lockup latch, clocked by the launching domain. The latch is transparent while
the clock is low and holds the launched bit through the high phase, so the
capturing flop sees it even when its own clock arrives late.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``atc_clock_gate`` wrapper.
Registers that load seldom and need no reset sit behind them: the key and
answer of each tracker entry, the pending slots, the PLRU rows, the function
rows and next pointers, the slice capture and hold registers, the bridge's held
words and the prefetch context. The test enable is the OR of ``scan_en`` and the
clock-gate override bit of SCAN_CONFIG, so every gate is open during shift and
the override forces the functional enables open during capture.

BIST
~~~~

BIST_RUN starts the March engine in the core domain through ``atc_sync``. A
BIST_RUN during a run is acknowledged and ignored. The engine runs March C- on
all nine macros in parallel at 1.125 GHz. The ten operations of March C- per
word, over 256 words and eight backgrounds, give 8 x 10 x 256 = 20,480
operations per macro. One idle cycle follows each background, so that the
check of its last read still compares against that background. The run takes
20,488 cycles, about 18.2 us. The last checks drain in four more cycles, and a
one-cycle done pulse then closes the ports and starts the init sweep. While the
run owns the macros, ``dma_req_ready``, ``db_ready``, ``inv_req_ready`` and the
probe port are low. The ring registers must be programmed again afterwards,
because BIST has overwritten the context macro.

The backgrounds are the solid one and seven striped ones, with stripes of 1, 2,
4, 8, 16, 32 and 64 bits. A solid background can miss a bridge between two bits
of a word. With an AND bridge between bits 3 and 4, both bits always hold the
same value under a solid background and read back correctly. The 1-bit stripe
writes 1 to bit 3 and 0 to bit 4, and the bridge returns 0 in bit 3. In general
two distinct bit positions differ in at least one bit of their 7-bit index, and
the stripe of that width puts opposite values in them. The eight backgrounds
therefore expose a bridge between any two bits of a word.

Each macro wrapper forms the pattern locally from a broadcast background number
and compares its own read data, so no 128-bit BIST bus crosses the die. Each
wrapper holds a sticky fail flag, and BIST_STATUS returns done, pass and the
nine flags. The kit's model of ``fakeram_256x128`` ORs each write into the old
word, so the project's own model of the macro is used in every simulation.

Cells and hold
--------------

Cells are LVT first, and the flops and clock buffers stay LVT, except a
capture leaf buffer that the ECO stage swaps to RVT where a host input path
stays short (runs/018). Timing repair may
move cells to SLVT where a path needs it, up to 35% of the cells. Hold buffers
stay under 10% of the cell area, about 880 um2 (estimate). On the database of
runs/015 (``make check-targets``) the SLVT share was 16.1% (16,246 of 100,632
cells), and the hold buffers of the hold, global-route and ECO rounds took
526.0 um2, 3.7% of the cell area (7,129 cells).
