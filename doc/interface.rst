Interface of the address translation cache
==========================================

The ``atc`` block translates I/O virtual addresses for the 64 PCIe functions of
the network controller. The DMA hub sends lookups and takes responses on the
north edge, the host interface takes ATS translation requests and returns
completions and invalidations on the same edge, and software programs the block
over AHB-Lite on the west edge. Every item below is seen at the block's ports;
nothing inside the block is part of this interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.125 GHz core clock. Every north-edge channel is sampled and driven on its rising edge.
   * - ``fab_clk``
     - in
     - 400 MHz fabric clock of the AHB-Lite port.
   * - ``tck``
     - in
     - 50 MHz test clock of the TAP.
   * - ``por_n``
     - in
     - Power-on reset, active low, asynchronous. Asserts all three domain resets and also clears the request epoch and the held invalidation. The epoch and the per-epoch counts start again, so the host interface must be reset with it: no completion of a request sent before it may arrive afterwards.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asserted asynchronously, released synchronously inside the block.
   * - ``fab_rst_n``
     - in
     - Fabric domain reset, active low.
   * - ``trst_n``
     - in
     - TAP reset, active low (IEEE 1149.1 TRST*).

The three clocks are asynchronous to each other. Each reset pin is synchronized
to its own clock and then passes two more flops, so a domain enters reset at the
second rising edge of its clock after the pin asserts and leaves it at the
fourth rising edge after the pin is released. Transfers at the first two edges after the assertion
may be accepted and are then lost, like any other transfer in flight, except an
invalidation taken at those edges, which is kept and completed after the init
sweep. The exact
release cycle is not part of the interface, so a test must wait for the ready
signals.

Handshake rules
---------------

Every north-edge channel uses valid and ready. A transfer happens at a rising
edge of ``core_clk`` where both are high. The sender must hold valid and the
payload stable until the transfer. The block never makes its own valid depend
combinationally on the partner's ready, and the partner may do either.

Ready of an input channel is low while the core domain is in reset, so no
transfer is accepted by logic in reset. Valid of an output channel is low while
the core domain is in reset.

DMA lookup channel (``dma_req_``)
---------------------------------

Input from the DMA hub. Payload of 80 bits.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``dma_req_valid``
     - 1
     - a lookup is offered
   * - ``dma_req_ready``
     - 1
     - the block takes the lookup at this edge
   * - ``dma_req_iova``
     - 64
     - I/O virtual address. Bits 63:12 are the page. Bits 11:0 are not used by the block, because the hub keeps the page offset.
   * - ``dma_req_func``
     - 6
     - requesting PCIe function, 0 to 63
   * - ``dma_req_tag``
     - 10
     - returned unchanged with the response. The block does not compare tags, so any value may be reused at any time.

``dma_req_ready`` is low while the core is in reset, while the init sweep runs
(256 cycles after a core reset and after a BIST run), while a BIST run owns the
macros, and while the block cannot reserve an answer for every lookup already
accepted. It may also drop for up to two cycles at a time while other operations take
the pipeline slot.

DMA response channel (``dma_rsp_``)
-----------------------------------

Output to the DMA hub. Payload of 72 bits. Responses can leave in any order and
are matched by tag. Every accepted lookup gets exactly one response, unless a
core reset intervenes, in which case lookups accepted before the reset get no
response.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``dma_rsp_valid``
     - 1
     - a response is offered
   * - ``dma_rsp_ready``
     - 1
     - the hub takes the response at this edge
   * - ``dma_rsp_tag``
     - 10
     - the lookup's tag
   * - ``dma_rsp_status``
     - 2
     - see the status codes below
   * - ``dma_rsp_page``
     - 52
     - translated page (physical address bits 63:12); zero unless the status is ``OK``
   * - ``dma_rsp_perm``
     - 8
     - permission bits of the translation, as in the completion; zero unless the status is ``OK``

.. list-table:: Response status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - translated; page and permission bits are valid
   * - 1
     - ``HOST_ERROR``
     - the host answered the translation request with an error status (UR, CA or a reserved size code)
   * - 2
     - ``DISABLED``
     - the function is not enabled, or was disabled while the lookup waited for the host
   * - 3
     - not used
     -

Hit latency is six cycles: a lookup that transfers at edge 0 and hits presents
its response valid after edge 5, so that the hub can take it at edge 6, provided
the response port was idle and ``dma_rsp_ready`` is high. Lookups for a function
that is not enabled are answered with ``DISABLED`` at the same latency.

A lookup that waits for the host is answered from one of 32 answer slots
(twice ``TRACKER_DEPTH``), and the slots holding answers are served in turn.
The answer is queued in its slot once it is known: two cycles after the
completion it waits for leaves its tracker entry, when the lookup meets a
completion that has just been accepted, or when its function is disabled.
From then on at most 99 other responses leave before it. They are the
response already offered on the port, the waiting answer already read out for
the port, at most one answer from each of the other 31 slots, and at most two
hit or ``DISABLED`` responses before each of these waiting answers and before
its own. At most 97 of them can have been queued after it. While
``dma_rsp_ready`` stays high, the waiting answers ahead of it leave at most
three cycles apart, so a queued answer is sent within 100 cycles.

Doorbell channel (``db_``)
--------------------------

Input from the DMA hub. Payload of 24 bits: ``db_ring`` (8 bits) and ``db_head``
(16 bits), with ``db_valid`` and ``db_ready``. A doorbell tells the prefetch
engine that ring ``db_ring`` has a new head index ``db_head``.

``db_ready`` is low while the core is in reset, during the init sweep, during a
BIST run, and while the prefetch engine is still working on the previous
doorbell.

ATS request channel (``ats_req_``)
----------------------------------

Output to the host interface. Payload of 66 bits.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``ats_req_valid``, ``ats_req_ready``
     - 1 each
     - handshake
   * - ``ats_req_tag``
     - 8
     - bits 7:6 are the request epoch, bits 5:0 the tracker entry. Returned in the completion.
   * - ``ats_req_func``
     - 6
     - function whose page is to be translated
   * - ``ats_req_page``
     - 52
     - untranslated page (IOVA bits 63:12)

At most one request is outstanding for each tracker entry, and at most one
non-stale request for any (function, page) pair. The entry index is below
``TRACKER_DEPTH``.

ATS completion channel (``ats_cpl_``)
-------------------------------------

Input from the host interface. The host interface's completion word is 96 bits
wide. Bits 71:0 carry the fields below, in this order from bit 0 upward, and
bits 95:72 are reserved and end at the host interface's edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``ats_cpl_valid``, ``ats_cpl_ready``
     - 1 each
     - handshake
   * - ``ats_cpl_tag``
     - 8
     - tag of the request that this completes
   * - ``ats_cpl_status``
     - 2
     - 0 success, 1 unsupported request, 2 completer abort, 3 reserved (taken as an error)
   * - ``ats_cpl_page``
     - 52
     - translated page, or the base of a larger translation
   * - ``ats_cpl_size``
     - 2
     - 0 is 4 KB, 1 is 2 MB, 2 is 1 GB, 3 reserved (taken as an error)
   * - ``ats_cpl_perm``
     - 8
     - permission bits: 0 read, 1 write, 2 execute, 3 privileged, 4 global, 5 no-snoop, 6 untranslated only, 7 reserved. The block stores and returns them unchanged.

``ats_cpl_ready`` is high whenever the core is out of reset. A completion never
waits for ``dma_rsp_ready``. An accepted completion stays in its tracker entry
until the install buffer has room, and the entry is freed when it moves there. A
completion still waiting in its entry when an overlapping invalidation is
compared is treated as stale. A completion is dropped without effect when its epoch
differs from the current one, when its entry is not waiting for a completion, or
when the entry is stale. A stale entry whose function is still enabled sends its
request again. The request epoch is two bits, so it wraps after four core resets. To keep a
completion held by the host across four resets from matching a new request, the
block counts, for each epoch value, the requests still at the host, in flops
that only ``por_n`` clears. After a core reset into an epoch value whose count
is not zero, no ``ats_req`` is sent and completions of that epoch are dropped
until the count is zero. For a 2 MB or 1 GB translation the block installs and returns the
4 KB page that was asked for: the completion's page with its low 9 or 18 bits
replaced by those of the requested page.

Invalidation request channel (``inv_req_``)
-------------------------------------------

Input from the host interface. The 96-bit word carries the fields below from bit
0 upward in bits 64:0. Bits 95:65 are reserved.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``inv_req_valid``, ``inv_req_ready``
     - 1 each
     - handshake
   * - ``inv_req_itag``
     - 5
     - invalidation tag, returned in the completion
   * - ``inv_req_func``
     - 6
     - function whose translations are invalidated
   * - ``inv_req_page``
     - 52
     - untranslated page
   * - ``inv_req_size``
     - 1
     - 0: one page. 1: a naturally aligned range of 2\ :sup:`t+1` pages, where t is the number of trailing ones in ``inv_req_page`` (the ATS size encoding). For example, page 0x40007 with size 1 covers pages 0x40000 to 0x4000F.
   * - ``inv_req_global``
     - 1
     - 1: every page of the function

The block processes one invalidation at a time. ``inv_req_ready`` is low while an
invalidation is being processed (from its transfer until its completion has been
taken), while the core is in reset, during the init sweep, and while a BIST run
owns the macros.

Invalidation completion channel (``inv_cpl_``)
----------------------------------------------

Output to the host interface: ``inv_cpl_valid``, ``inv_cpl_ready``,
``inv_cpl_func`` (6 bits) and ``inv_cpl_itag`` (5 bits). One completion is sent
for every accepted invalidation, including one accepted before a core reset
alone (see the reset rules below).

When ``inv_cpl`` transfers, the following hold for every page P of the range:

* No response for (function, P) that leaves the block after that edge carries a
  translation that the host gave before the invalidation was accepted.
* No entry for (function, P) that was installed from a completion accepted
  before the invalidation is left in the array. A request sent again after the
  invalidation can be answered and installed before ``inv_cpl``.

A response for (function, P) that the block had already formed before the
invalidation, from a hit or a completion, leaves the block before ``inv_cpl``.

AHB-Lite register port (``ahb_``)
---------------------------------

AHB-Lite slave on ``fab_clk``: ``ahb_hsel``, ``ahb_haddr[13:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` (in), and ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
(out). Only single 32-bit transfers are supported. The slave reads only
``ahb_htrans[1]``, so SEQ is taken as NONSEQ and BUSY as IDLE. A transfer with ``ahb_hsize``
other than 2, or an address that is not word-aligned or not in the map, gets
the two-cycle ERROR response and has no effect. Every register access waits
for the core (``ahb_hreadyout`` low) and takes about ten ``fab_clk`` cycles.

An access while the core is in reset gets an ERROR response after the usual
round trip. An access that the core has not answered when it enters reset also gets
ERROR, and may or may not have taken effect; one that the core answered before
completes normally, even if its data phase ends after the pin asserts. While the fabric domain is in reset,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no transfer is accepted.
The AHB master must not start a transfer to the block before the fourth
rising edge of ``fab_clk`` after ``fab_rst_n`` rises, because the slave is still
in reset until then and would ignore it with an OKAY response. A transfer
started in the cycle after that edge is accepted normally. A transfer still in
its AHB data phase when a fabric reset hits is dropped. One
that has already crossed to the core completes there, and its answer is
discarded. An access to a ring register while a BIST run owns the context macro
waits until the run ends (about 18 us) and then completes normally. Writes to
the read-only registers get OKAY and are ignored.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ATC_ID``
     - RO
     - 0x41544301
   * - 0x0004
     - ``ATC_STATUS``
     - RO
     - bit 0 init sweep running, bit 1 an enable sweep is queued or running, bit 2 an invalidation is in process, bit 3 BIST owns the macros, bits 13:8 tracker entries in use, bits 17:16 request epoch
   * - 0x0008
     - ``ATC_CONFIG``
     - RO
     - bits 6:0 ``TRACKER_DEPTH``
   * - 0x0100 + 4f
     - ``FUNC_RANGE[f]``
     - RW
     - bits 7:0 base bucket, bits 11:8 size as log2 of the bucket count (0 to 8)
   * - 0x0200 + 4f
     - ``FUNC_CTRL[f]``
     - RW
     - write bit 0: 1 enables, 0 disables. Read bits 1:0: state (0 disabled, 1 enabling, 2 enabled)
   * - 0x1000 + 16r
     - ``RING_BASE_LO[r]``
     - RW
     - ring base IOVA bits 31:0
   * - 0x1004 + 16r
     - ``RING_BASE_HI[r]``
     - RW
     - ring base IOVA bits 63:32
   * - 0x1008 + 16r
     - ``RING_CFG[r]``
     - RW
     - bits 3:0 log2 of the ring size in descriptors, bits 7:4 log2 of the descriptor stride in bytes, bits 13:8 function, bit 31 ring enable
   * - 0x100C + 16r
     - ``RING_RUN[r]``
     - RW / RO
     - bits 15:0 prefetch depth in descriptors (RW), bits 31:16 last prefetched index (RO; zero while the ring has no run state)

Fields not listed read as zero and ignore writes. All registers are cleared by a
core reset, except the ring registers, which are held in the context macro and
survive a core reset (their run state does not). A BIST run overwrites the ring
registers, and they must be programmed again afterwards. The function table
keeps its ranges and states through a BIST run.

``FUNC_RANGE[f]`` can be written only while function f is disabled. A write while
it is enabling or enabled, a base that is not a multiple of the range size, or a
size above 8 gets an ERROR response and changes nothing.

Function states
---------------

Every function starts disabled after a core reset. Writing 1 to ``FUNC_CTRL[f]``
of a disabled function makes it *enabling*. Enabling functions are served one at
a time in the order of their writes. When no request of the function remains in
the block (tracker entry, waiter, entryless miss or install), the block clears every way of its range that holds the function's entries, and the
function becomes *enabled*. Writing 1 to an enabling or enabled function has no
effect.

Lookups of an enabling function that are still in the pipeline are answered
``DISABLED`` and never allocate, so they do not hold the sweep back.

Writing 0 disables the function at once, from any state, and removes it from the
enable queue. All of the function's outstanding requests become stale for good.
Their completions are dropped and not sent again, and every lookup of the
function that waits for one, that waits without a tracker entry, or that is
still in the pipeline, is answered with ``DISABLED``. No install of the function
that has not reached the array takes place.

Lookup behaviour
----------------

A lookup of function f and page P uses bucket ``FUNC_RANGE[f].base | (hash(P) &
(2^size - 1))``, where hash(P) is the XOR of the seven bytes of P, the top
byte holding page bits 51:48 with four zero bits above them. Each bucket has
eight ways, replaced by tree pseudo-LRU. The outcomes are:

* function not enabled: ``DISABLED``.
* hit: ``OK`` with the stored translation.
* miss, with a request for (f, P) already outstanding (stale or not) or a
  completion for (f, P) not yet out of the install buffer: the lookup waits for
  that answer and no new request is sent. For an error completion, which is
  never installed, this covers lookups accepted up to 5 cycles after its
  transfer when no completion ahead of it waits to be installed, and up to
  5 + 10 x (n + 1) cycles with n completions ahead of it still to be installed,
  since completions enter the install buffer in order and each install takes
  one read-modify-write of at most 10 cycles; n is at most ``TRACKER_DEPTH`` + 3,
  so the window is at most 205 cycles at depth 16. A lookup accepted later sends
  a new request. A stale request is sent again, so the
  waiter gets an answer given after the invalidation.
* miss otherwise: a tracker entry is allocated and an ``ats_req`` is sent. When
  every entry is busy, the lookup waits in order for a free entry and then
  passes through the pipeline again, so by then it can hit or join.

Lookups of one page that arrive back to back send a single request. The order of
responses to lookups that wait for one answer is free. A waiting lookup is
answered with the completion's translation, or with ``HOST_ERROR`` for an error
completion. An answer from a completion is never installed twice: a completion
for a page already in the bucket replaces that way.

Prefetch
--------

A doorbell (r, h) is taken only while ring r is enabled and its function is
enabled; otherwise it is accepted and ignored. The prefetch engine covers the
descriptors h to h + d - 1, where d is the smaller of the depth and the ring
size, with indices taken modulo the ring size. If the ring
has run state and the last prefetched index lies in that window, it starts after
the last prefetched index instead. Descriptor i takes the
stride's bytes from base + i x stride. For each page that holds a byte of the
window's descriptors, in the order of the descriptors, it sends one probe
through the lookup pipeline. Where the window
wraps and a page is touched at both of its ends, that page gets one probe, in
the first part of the window. A probe that hits, or
that matches an outstanding request, does nothing more. A probe that misses sends
an ``ats_req`` if more than a quarter of the tracker entries are free and no
lookup waits for a tracker entry, and is dropped otherwise. Probes produce no
``dma_rsp``. The last prefetched index is then set to h + d - 1, modulo the ring
size. A write to any register of a ring discards its run
state.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lookups of one page, back to back or while the first one's request is outstanding
     - one ``ats_req``; both answered from its completion
   * - two lookups of one page that both wait for a free tracker entry
     - the first sends a request. When the second gets a free entry it passes through the lookup pipeline again: it hits if the first's translation is installed by then, joins the first request if that is still outstanding or its completion is within its install window, and otherwise sends its own request
   * - lookup of a page whose completion has just been accepted and whose install has not reached the array
     - answered from the completion's data, or from the array if it still holds an earlier translation of the page, with no new request
   * - invalidation accepted while a request for an overlapping page is outstanding
     - the request's entry becomes stale; its completion is dropped and the request sent again; waiters get the new answer
   * - completion accepted in the same cycle as an overlapping invalidation
     - taken as accepted before it: its install is cancelled, and its answers leave before ``inv_cpl``
   * - completion accepted in the cycle after an overlapping invalidation, or later while the invalidation is in process
     - treated as stale
   * - lookup of an overlapping page that the block accepts after the invalidation
     - never answered with a translation given before the invalidation
   * - lookup of an overlapping page already accepted when the invalidation arrives
     - may be answered with the old translation, but before ``inv_cpl``
   * - two completions installing into one bucket
     - installed one after the other; each new way becomes most recently used
   * - AHB write and prefetch update of one ring
     - both take effect, in either order; the AHB write discards the run state
   * - doorbell and AHB write to one ring in the same cycle
     - order free
   * - enable of two functions back to back
     - swept one after the other, in the order written

Reset of one domain alone
-------------------------

``core_rst_n``
   Lookups, requests and doorbells in flight are lost and get no response. The
   tracker, waiters, install buffer and pipeline are cleared. Every function
   returns to disabled with a zero range, and ring run state is discarded (the
   ring registers survive). The request epoch advances, so completions of
   requests sent before the reset are dropped. An invalidation that was accepted
   and not yet completed is kept and completed after the init sweep. After the
   reset ends, the init sweep clears all 256 buckets in 256 cycles, during which
   ``dma_req_ready``, ``db_ready`` and ``inv_req_ready`` stay low. AHB accesses
   during the reset get ERROR.
``fab_rst_n``
   The AHB slave returns to idle. A register access that had already reached the
   core completes there, and its answer is discarded. Lookups continue.
``trst_n``
   The TAP goes to Test-Logic-Reset, the instruction becomes IDCODE and the scan
   configuration is cleared. A running BIST continues, and its result can be read
   afterwards. A core reset during a BIST run ends the run, and ``BIST_STATUS``
   reads not done until the next run. Entering Test-Logic-Reset through TMS
   clears the scan configuration too.
``por_n``
   All of the above, and the epoch and any held invalidation are cleared.

TAP
---

IEEE 1149.1 TAP on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. TDI and TMS
are sampled on the rising edge of TCK and TDO changes on the falling edge. The
instruction register is 4 bits and captures 0b0001.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x10A7C0F3
   * - ``SCAN_CONFIG``
     - 0b0010
     - 2 bits: bit 0 ``test_mode``, bit 1 clock-gate override. The override opens every clock gate for scan capture, and the gated registers then load in every cycle, so the block's function is undefined while it is set.
   * - ``BIST_RUN``
     - 0b0011
     - 1 bit. Update-DR with 1 starts a BIST run, unless one is already running.
   * - ``BIST_STATUS``
     - 0b0100
     - 11 bits: bit 0 done, bit 1 pass, bits 10:2 fail flags of the macros
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit

BIST runs March C- on all nine macros at ``core_clk`` speed, once with a solid
background and once with each of seven striped backgrounds (stripes of 1, 2, 4,
8, 16, 32 and 64 bits), 20,480 operations per macro. Fail flag order: 0 to 3 the
tag macros of ways 0-1, 2-3, 4-5, 6-7; 4 to 7 the translation macros in the
same order; 8 the context macro. A run should be started only while the block
is idle. While it runs, ``dma_req_ready``, ``db_ready`` and ``inv_req_ready`` are low, and
afterwards the block runs the init sweep and discards ring run state.

Scan
----

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` on the west edge. Eight
chains, shifted on the ``core_clk`` pin at 200 MHz while ``test_mode`` (from
``SCAN_CONFIG``) and ``scan_en`` are high. In functional use, ``scan_en`` is
tied low.

The tester drives ``scan_in`` and strobes ``scan_out`` with 2 ns of the 5 ns
shift cycle each. Outside shift it holds ``scan_in`` still and does not strobe
``scan_out``, and in functional use the chip ties ``scan_in`` low. Each
``scan_out`` pin drives at most 20 fF in every mode.
