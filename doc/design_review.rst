Design review
=============

The plan was reviewed before any design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the
specification now contains, and the test or run that covers it. Rows 1 to 20 are
from the first review and rows E1 to E6 from a second review of the same kind.
Testbench runs are named by their plusargs. Their results are in the
verification plan, and an entry that says not yet run is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An invalidation marks an outstanding request stale. Its completion is
       dropped and sent again, and ``inv_cpl`` waits for the new answer while
       the host holds that answer until it has seen ``inv_cpl``.
     - high
     - A stale entry counts as clear once marked, and a reissue clears the stale
       bit. ``inv_cpl`` waits only for answers formed before the invalidation.
     - ``test=inval`` with the host holding every completion until ``inv_cpl``.
       Message model (deadlock check).
   * - 2
     - A lookup reads the bucket one cycle before an install write, misses, and
       reaches S4 after the waiters were answered, so nothing holds the
       translation. With an invalidation in the same cycles it returns the old
       page.
     - high
     - A four-entry install buffer keeps the completion until six cycles after
       its write and answers late matches. The invalidation compare covers it,
       and it never answers a forced-miss lookup.
     - ``test=inval``, lookups in every cycle around an install with and
       without an invalidation. Pipeline model.
   * - 3
     - The last scan write is at S2 in cycle y+2 and ``inv_cpl`` leaves at y+3.
       A lookup that read at y+1 hits at S5 in y+3 and returns the old page
       after ``inv_cpl``.
     - high
     - A forced-miss flag is set at S1 and carried down the pipeline, and
       ``inv_cpl`` waits until the last scan write has passed S5.
     - ``test=inval``, a lookup stream across single, range and global
       invalidations.
   * - 4
     - The hub holds ``dma_rsp_ready`` low while five lookups past S1 cannot
       stall. Under a full hit stream, answers to waiters get too few free slots
       and wait without bound.
     - medium
     - An eight-entry response queue behind S5, bypassed while empty. S1 grants
       a lookup only with room for every lookup past S1, and queued waiter
       answers take every other slot.
     - ``test=tracker`` (random back-pressure, waiters under a full hit stream)
       and ``test=workload``.
   * - 5
     - An entry held from allocation to six cycles after its install write is
       busy about 270 cycles per 256-cycle round trip, which gives 30.3 misses
       per round trip at 32 entries.
     - high
     - The entry is freed when its completion is accepted, and the install
       window moves to the install buffer.
     - ``test=workload``, ``FIGURE miss_rate_pct``.
   * - 6
     - After a core reset a new miss of another function reuses entry 0, and a
       completion sent before the reset installs the old page under it.
     - high
     - A two-bit epoch in the request tag advances at every core reset and only
       ``por_n`` clears it. Completions of another epoch are dropped, and a
       counter per epoch value holds back new requests while requests of that
       value from four resets earlier are still out.
     - ``test=core_reset``, old-epoch completions after the entries are reused.
   * - 7
     - A fabric reset clears the held data of the register bridge just before
       the core captures it.
     - high
     - The held address and data have no reset. They are loaded when a transfer
       starts and read only while the request is high.
     - ``test=fab_reset``, fabric reset during AHB writes and reads.
   * - 8
     - A function is disabled, reprogrammed and enabled with a miss outstanding,
       and the late completion installs the old owner's page. A sweep write
       between the two passes of another install puts back a cleared way.
     - high
     - Disable makes the function's entries stale for good and cancels its
       installs. Enable waits for them and then sweeps, one read-modify-write
       per bucket at a time.
     - ``test=disable``, disable, new range and enable with misses and installs
       in flight.
   * - 9
     - TDO is launched at the falling edge and misses a rising-edge strobe by
       0.5 ns before any cell delay.
     - high
     - The tester strobes at the next falling edge, and the output delay counts
       against it (``set_output_delay -clock_fall``, with its reason).
     - Sign-off timing of ``tdo`` in every mode (not yet run on a routed
       layout); ``test=tap`` on RTL.
   * - 10
     - An outline frozen at 53% of the synthesized area ends well above 53%
       once scan flops, taps, the clock tree and repair are added.
     - medium
     - Utilization is measured on the routed database, the first floorplan is
       254 um by 159 um, and the outline is frozen from the first full pass.
     - Target check on the routed database (``make check-targets``): 67.8% on
       the first full pass (runs/008). The outline derived from that pass's
       area, 287.0 um by 179.4 um, gives 53.3% on the global-routed database of
       the second pass (runs/009). The detailed route of that pass has not
       finished, so the check has not yet run on a routed database.
   * - 11
     - Ring run state shares a context word that has no write mask, so the init
       sweep cannot clear it in 256 cycles. A doorbell at cycle 257 uses the old
       index.
     - medium
     - A 256-bit run-valid vector in flops, cleared by the reset.
     - ``test=core_reset``, doorbell in the first cycle after ``db_ready``
       rises.
   * - 12
     - A 50 ps clock advance at SS is about 28 ps at FF, where hold is checked,
       against 50 ps of macro hold.
     - medium
     - The advance is set at FF (at least 40 ps, about 70 ps at SS). Pins still
       short get hold buffers within the 10% budget. S2 is budgeted with 70 ps.
     - The tree stage fails below 40 ps of advance at FF, and the first full
       pass gave 46 to 59 ps (runs/007). Hold buffers were 3.4% of the cell area
       on the tree database (``make check-targets``). Sign-off hold at FF on the
       macro inputs comes from the full sign-off run.
   * - 13
     - The kit's macro model ORs each write into the old word. March C- fails
       on every macro, and a replaced way keeps old bits.
     - medium
     - The project's own model of the macro is used in every simulation.
     - ``test=tap`` and ``test=bist_fault`` (BIST on RTL), ``test=replace``;
       ``make netsim-bist`` runs BIST through the TAP on a netlist, passing on
       the synthesis and stitched netlists.
   * - 14
     - An error completion frees an entry that a lookup of the same page matched
       at S4. A miss to another page takes the entry, and its completion
       answers the first lookup with the wrong page.
     - high
     - S5 bypasses frees as well as allocations. A lookup whose entry was freed
       joins the install buffer entry or allocates afresh, and error
       completions stay in the install buffer for the window.
     - ``test=tracker``, lookups in every cycle around an error completion.
   * - 15
     - With every entry busy, the next distinct miss reaches S5 with nowhere to
       go. Stalling S5 deadlocks and dropping it loses a response.
     - high
     - The miss waits in the pending request buffer without an entry, and each
       freed entry goes to the oldest such miss, matched again first.
     - ``test=tracker``, twice the depth of misses with a repeated page.
   * - 16
     - Waiter answers pile up in the install buffer behind a low
       ``dma_rsp_ready``, completions stop, and stale completions can no longer
       arrive.
     - high
     - Answer space is reserved for every outstanding request, so completions
       are always accepted and a stalled response port holds back new misses.
     - ``test=tracker``, response port stalled for 600 cycles while completions
       arrive.
   * - 17
     - A prefetch write-back of a ring index, read before an AHB write to the
       same ring, overwrites that write after it completed OKAY.
     - medium
     - The context arbiter finishes one read-modify-write before it starts the
       next.
     - ``test=prefetch``, AHB writes to a ring while its doorbells stream in.
   * - 18
     - Two enables written back to back while the first sweep runs leave old
       entries valid in one of the ranges.
     - medium
     - Enables are queued and swept one at a time, each function's state can be
       read, and lookups of a function not yet enabled get ``DISABLED``.
     - ``test=disable``, back-to-back enables swept in order.
   * - 19
     - A 2 MB completion is installed as its base page instead of the 4 KB page
       that was asked for.
     - low
     - The install forms the 4 KB page from the large page's base and the
       request's low page bits.
     - ``test=tracker``, 2 MB and 1 GB answers.
   * - 20
     - Two installs into one full bucket, where the second evicts the way that
       the first has just filled.
     - low
     - An install makes its way the most recently used.
     - ``test=replace``, consecutive installs into one full bucket, in all 256
       buckets.
   * - E1
     - An unflagged lookup hits the old translation in the compare cycle and
       waits in the response queue behind a low ``dma_rsp_ready`` until after
       ``inv_cpl``. A completion accepted with the invalidation moves to the
       install buffer as the compare ends and escapes it.
     - high
     - ``inv_cpl`` waits for every answer from lookups and completions up to the
       compare cycle, response queue included. The compare also covers the
       completion register.
     - ``test=inval``, answers queued behind a stalled response port at each
       edge around the compare. Pipeline model (``murphi_inv_drain``).
   * - E2
     - A miss of a disabled function that waits without an entry later gets one
       and sends a request, and a lookup at S4 when the disable lands allocates
       at S5. The enable sweep runs before their completions, which then
       install the old translation.
     - high
     - Disable answers the function's misses without an entry with
       ``DISABLED``, and S5 faults its lookups instead of allocating. The sweep
       starts only when no request of the function remains.
     - ``test=disable``, an entryless miss of a disabled function. Both models
       (``murphi_disable_entryless``).
   * - E3
     - A core reset between the acceptance of an invalidation and its
       completion clears the engine, no ``inv_cpl`` is ever sent, and the host
       waits forever.
     - high
     - The function and ITag are held in flops that only ``por_n`` clears, and
       ``inv_cpl`` is sent after the init sweep.
     - ``test=core_reset`` (held ITag completed after the sweep) and
       ``test=por``. Message model (``murphi_inv_hold``).
   * - E4
     - Two misses of one page wait without an entry. The second gets one after
       the first has been installed and its window has ended, sends a second
       request, and installs the page again in another way.
     - medium
     - The install's read pass overwrites a way that holds the same function
       and page, else an invalid way, else the PLRU way.
     - ``test=replace``, a forced miss during a held invalidation installs a
       page twice. Both models (``murphi_install_match``).
   * - E5
     - Ready and the synchronous resets come straight from the reset
       synchronizer, so assertion falls between edges. At one edge ready can
       still read high while part of the logic is already in reset, and the
       lookup that the hub saw accepted is half taken.
     - medium
     - Each synchronizer is followed by two flops with no asynchronous reset,
       and every synchronous reset and the ready gating come from the second.
     - ``test=core_reset`` and ``test=por`` check the ready edges at the ports,
       and the sign-off crossings check passes the reset scheme in every mode on
       the restitched netlist.
   * - E6
     - Under a solid background an AND bridge between bits 3 and 4 of a macro
       word always sees equal values, and BIST passes.
     - medium
     - March C- runs with the solid and seven striped backgrounds, 20,480
       operations per macro.
     - ``test=bist_fault`` with ``+sram_bridge`` on the tag macro of slice 2.
