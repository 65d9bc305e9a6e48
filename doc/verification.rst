Verification of the address translation cache
==============================================

The ``atc`` block is checked by one self-checking testbench, ``atc_tb``, written
from the interface specification and the plan. It drives every port of the
block and plays the DMA hub, the host interface, software on AHB-Lite and a
tester on the TAP. Every transfer goes to a reference model of the block as seen
at its ports (``model/atc_model.sv``). A run passes when its last line is
``BENCH PASS``. A failed check prints ``BENCH FAIL`` with the cycle and the
values seen and expected, and the run stops after four failures.

Bench structure
---------------

Inputs are driven on the falling edge of their clock and every port is sampled
on the rising edge, so no check depends on the order of events inside a time
step. The core clock takes its period from ``+period_ns``, the fabric clock is
2.5 ns and TCK is 20 ns. Each run starts with ``por_n`` low for 120 ns, and no
output is judged before the reset has acted. Every run has a watchdog of
200 us of simulated time (``+watchdog_ns`` changes it).

The host model answers each ``ats_req`` with the translation that it holds when
the request transfers, after a set latency (256 cycles unless a test says
otherwise). Every invalidation, disable and core reset starts a new mapping in
its page table, so an answer that the block should have revoked is recognised
by its value. The host can hold completions (all of them, per function, per
page, or until it has seen ``inv_cpl``), answer one page at a set edge, answer
with any error status or a reserved size, give 2 MB and 1 GB translations, and
send completions with a wrong epoch or for an idle entry. Requests sent before a core reset are still
answered afterwards, as a real host would.

A test can also offer a lookup for an exact edge, which the directed sequences
from the protocol models use to place a lookup against a completion or an
invalidation cycle by cycle.

Only the ``por`` run raises ``scan_en``, and it stops both clocks while the pin
changes, as the tester does. A shift leaves the block's state undefined, and on
a netlist with scan chains every flop shifts, so nothing is judged from then
until a power-on reset has acted except the AHB outputs during a fabric reset.
Those depend only on the reset flops, which are not scanned, so that check
holds on the scanned netlist as well.

How the model decides
---------------------

The model keeps the function states, ranges and rings, the outstanding lookups
and host requests, the translations the host gave, and a conservative picture of
each bucket. It never predicts a cycle that the specification leaves free. Where
the outcome depends on such a cycle it allows every outcome that the
specification allows, and it is exact elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - rule
   * - every accepted lookup
     - Answered exactly once, by tag, within 6,000 cycles. A response for a tag
       that is not outstanding fails.
   * - ``DISABLED``
     - Allowed only while the function is not surely enabled, or when a disable
       write overlaps the lookup. It is never allowed for a surely enabled
       function.
   * - ``OK`` and ``HOST_ERROR``
     - Page and permission bits equal an answer that the host gave for that
       function and page (the formed 4 KB page for large translations), from a
       completion that the block may use: current epoch, outstanding entry, not
       stale, and no epoch guard in force.
   * - revoked translations
     - Never returned to a lookup accepted after the invalidation, disable or
       core reset that revoked them, and never after that invalidation's
       ``inv_cpl``. A completion accepted after a disable of its function answers
       nothing.
   * - completion at an invalidation's edge
     - Counted as accepted before the invalidation, so it is not sent again.
       The lookups already waiting for it must get exactly its answer, before
       ``inv_cpl``, and its install is taken as cancelled. From the next edge
       on, a completion of an overlapping entry is stale and the entry must send
       its page again.
   * - predicted hits
     - A lookup of a page installed at least 40 cycles earlier, in a bucket that
       has not held more than eight entries since, must hit with the installed
       value and send no request.
   * - latency
     - A predicted hit or a surely disabled lookup is answered after exactly six
       cycles while ``dma_rsp_ready`` is high and no other answer is pending.
   * - ``ats_req``
     - Current epoch, entry below ``TRACKER_DEPTH`` and not outstanding, asked
       for by a waiting lookup or a prefetch probe, and no other request for the
       same function and page outstanding, stale or not. The function must not
       have been disabled since the valid rose. A stale entry of an enabled
       function must send its own page again.
   * - epoch guard
     - The model counts the requests at the host for each epoch value. After a
       core reset into a value whose count is not zero, every completion is
       dropped and an ``ats_req`` whose valid rose before the count reached zero
       fails.
   * - prefetch
     - A doorbell (r, h) may cause requests only for pages of its window, which
       is d = min(depth, ring size) descriptors from h, or from after the last
       prefetched index when that lies in the window. ``RING_RUN`` must then read
       exactly h + d - 1 modulo the ring size. A read that starts within 400
       cycles of the doorbell may still return the index before it, because the
       engine writes the index back after its probes. The directed runs count
       the probe requests exactly.
   * - ``inv_cpl``
     - One per accepted invalidation, with its function and ITag. No second
       invalidation may be accepted before it.
   * - reset
     - ``ats_cpl_ready`` stays high at the first two core edges after the reset
       pin falls and every input ready and output valid is low from the third
       edge until three edges after the pin rises. ``dma_req_ready`` stays low
       for at least 256 cycles afterwards. Transfers at the first two edges are
       taken as lost.
   * - handshakes
     - An output that is not taken holds its valid and payload. ``ats_cpl_ready``
       is high whenever the core is out of reset.
   * - AHB-Lite
     - Every read is compared with the model, with fields whose value depends on
       timing masked. ERROR comes exactly for the cases of the specification, in
       two cycles. While the fabric domain is in reset (from its third edge)
       ``ahb_hreadyout`` is high and OKAY. A transfer whose address phase is in
       the cycle after the fourth fabric edge following the release must
       complete with OKAY at the first attempt.

The reset row is exact on purpose. A domain enters reset at the second edge
after its pin falls, because the synchronizer is followed by two flops, so
``ats_cpl_ready`` must still be high at edges one and two. Taking ready and the
synchronous resets straight from the synchronizer (review case E5) would drop it
at the first edge and fail this check in the ``core_reset`` and ``por`` runs.
The asynchronous assertion path itself is covered by sign-off timing and the
crossing checks, not by the testbench.

Runs
----

Review rows refer to the table in the design review document (rows 1 to 20 and
E1 to E6). Protocol cases are the directed sequences written out in
``tests/cases``, one for each counterexample of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - run
     - what it shows
     - review rows
     - protocol case
   * - ``+test=workload``
     - Hit stream, all-miss stream and the power window (see below).
     - 5
     -
   * - ``+test=inval``
     - Host holding every completion until ``inv_cpl`` (single page, range,
       global). Lookups in every cycle around an install, with the invalidation
       placed at each edge from three before to five after the completion's,
       and a lookup of the page after ``inv_cpl``. A lookup stream across
       single, range and global invalidations. Waiters queued behind a stalled
       response port with the invalidation at each edge from two before to two
       after their completion's, with and without other answers queued. A lookup
       answered from the install buffer and still queued at the compare cycle,
       at 20 timings. A completion taken with the invalidation while four others
       fill the install buffer, so that it leaves its entry after the compare
       window, with its page in each of the 16 tracker entries in turn: its
       waiters must get exactly its answer, and before ``inv_cpl``. A stale
       completion after ``inv_cpl``.
     - 1, 2, 3, E1
     - ``murphi_inv_drain``
   * - ``+test=disable``
     - Lookups of a function never enabled, range rules. Disable with a full
       tracker, waiters and entryless misses while the host holds the
       completions. Enable while stale requests are out. A miss of one function
       waiting for an entry behind another's requests when both are disabled,
       which must get ``DISABLED`` and send nothing. Disable with installs in
       flight, new range and enable. Back-to-back enables swept in order.
       Disable while lookups stream. Every function through the enable queue
       twice behind a function held by its stale requests, with every other
       one and the tail disabled while queued: the disabled ones must read
       disabled and answer ``DISABLED``, the others must become enabled and
       miss. Disable at the head of the queue while the sweep waits for a dead
       request, and at six points of a 256-bucket sweep: the function reads
       disabled at once and returns no old translation after the next
       enable.
     - 8, 18, E2
     - ``murphi_disable_entryless``
   * - ``+test=tracker``
     - Twice the tracker depth of misses with one repeated page. Response port
       stalled for 600 cycles while completions arrive. Three waiters answered
       within 24 cycles under a full hit stream. Random response back-pressure.
       Lookups in every cycle around an error completion. A second lookup of a
       page 1 to 10 cycles behind the first with the host answering 1 to 3
       cycles after the request, so that the completion meets the second lookup
       at S5, with exactly one request each. 2 MB and 1 GB answers, error codes,
       completions of a wrong epoch and of idle entries. Every answer slot
       full while the response port takes one response in 30 cycles and a
       new miss follows each one, for the order of waiting answers (see
       below).
     - 4, 14, 15, 16, 19
     - ``murphi_same_cycle_join``
   * - ``+test=replace``
     - Two installs into a full bucket keep both new entries and replace
       exactly two old ones. A lookup after ``inv_cpl`` joins the stale request
       and is answered from its single reissue. A forced miss during a held
       invalidation asks again for a page installed in that invalidation, and
       the bucket must then still hold all its pages. Two entryless misses of
       one page, given entries 200 cycles apart, send one request: the second
       passes through the pipeline again and hits the first's install in way 4
       (slice 2). Finding 20 in all 256 buckets, with the victims of the tree
       PLRU predicted: all 2,048 pages of the fill are offered at once and
       every bucket fills in way order, the buckets with an even number of
       ones in their number hit way 0, and pages 8 and 9 go into the even
       buckets before the odd ones, so that any two buckets one bit apart
       replace different ways. Every page that should stay must hit and every
       victim must miss once. Then the install wait under a sustained miss
       stream, described below.
     - 13, 20, E4
     - ``murphi_install_match``
   * - ``+test=prefetch``
     - Ring programming and read-back. Exact probe requests for a doorbell,
       after the last prefetched index, after the run state is discarded and
       across the ring's wrap. An eight-descriptor ring with depth 12, whose
       window covers the ring once and ends at index 4. Disabled ring and
       function. The quarter rule. AHB writes to a ring while its doorbells
       stream in. A whole-ring window of a 64-page ring that starts in the
       first page and wraps back into it, with the other pages warm and an
       error answer for the first: exactly one request. Full-rate hits while
       40 doorbells, one each 80 cycles or more, send probes that miss and
       install (see Lookup port closures).
     - 17
     -
   * - ``+test=core_reset``
     - Core reset in mid-traffic with an invalidation held (ITag 3). Lookup,
       doorbell and invalidation waiting for the first cycle after the init
       sweep, AHB ERROR during the reset, init sweep status, the held
       ``inv_cpl`` after the sweep and its page answered afterwards. Old-epoch
       completions dropped after their entries are reused. Run state gone, so
       the window starts at the head. A request held at the host across four
       core resets: no ``ats_req`` until its completion returns, then one
       request for the waiting lookup and nothing installed for the old page.
       Lookups offered in every cycle around three more resets with responses
       streaming.
     - 6, 11, E3, E5
     - ``murphi_inv_hold``, ``murphi_epoch_wrap``
   * - ``+test=fab_reset``
     - Read-back of every register kind. ERROR for sizes, alignment, unmapped
       addresses and range rules. Fabric reset during writes and reads with
       lookups running, then an AHB read in the cycle after the slave leaves
       reset, which must be accepted without a retry.
     - 7
     -
   * - ``+test=tap``
     - IDCODE, BYPASS, SCAN_CONFIG, Test-Logic-Reset through TMS clearing
       SCAN_CONFIG, scans through the pause states and scans of no bits,
       TAP reset in the middle of a scan while lookups run, BIST on good macros
       with a TAP reset during the run, and traffic after the BIST. During the
       run a ring write waits for the context macro and a fabric reset cuts
       its data phase. The first access after the reset must wait until the
       write has finished in the core, and the write must take effect.
     - 9, 13
     -
   * - ``+test=por``
     - Power-on reset in mid-traffic. The epoch returns to zero, the held
       invalidation is dropped, the TAP and scan configuration are reset, and
       the ring registers are kept. Then scan shift with ``fab_clk`` stopped
       and an AHB read waiting: a fabric reset must still act within four
       core edges, because the fabric flops run on the core clock pin. A
       power-on reset and traffic follow.
     - E3
     -
   * - ``+test=bist_fault +sram_bridge=g_slice[2].u_slice.u_tag``
     - BIST with an AND bridge between bits 3 and 4 of the tag macro of slice
       2. ``BIST_STATUS`` must read done, not pass, and exactly fail flag 2.
     - 13, E6
     -
   * - ``+test=random +seed=1``
     - 16,000 cycles of mixed traffic with random back-pressure, host latency,
       errors, invalidations, doorbells and a function disabled and enabled
       again, judged by the model alone.
     - all
     -

The macro model in ``sim/`` applies the bridge to every instance whose
hierarchical name contains the ``+sram_bridge`` text, and the bench takes the
expected flag from the same text: ``g_slice[k]`` with ``u_tag`` is flag k, with
``u_translation`` flag 4 + k, and ``u_context_sram`` is flag 8. The text is
chosen so that it survives flattening in a netlist. A solid background alone
never sees this bridge, so the run fails unless the striped backgrounds run.

Workload figures
----------------

The workload run enables function 1 with half of the buckets, warms 512 pages
(four a bucket) and offers 2,000 hits, one every cycle, with ``dma_rsp_ready``
high. ``lookup_rate_pct`` is the number of lookups accepted per 100 cycles in
which one was offered, and ``hit_latency_cycles`` is the largest number of
edges from the transfer of a lookup to the transfer of its response.

The miss phase offers a new page of function 2 every cycle while the host
answers each request exactly 256 cycles after it transfers. After 768 cycles of
warm-up, the misses completed in a window of W = 1,024 cycles are counted, and

    miss_rate_pct = 100 * completed / (W / 256) / TRACKER_DEPTH

with ``TRACKER_DEPTH`` read from ``ATC_CONFIG``. At depth 16 a block that frees
an entry when its completion arrives completes 64 misses in the window (100%).

The power window then offers a lookup every cycle for 2,000 cycles (95% hits of
function 1, 5% misses of function 3), with a doorbell every 250 cycles and an
invalidation every 300 cycles. It is marked by ``window_start_ns`` and
``window_end_ns``.

Results
-------

The twelve runs were built and run by the sign-off command's bench check
(Verilator 5.046) in ``signoff run signoff/atc.toml --only
lock,design,bench,coverage,mutants -j 8``, the command of ``make function``
with eight jobs, on the RTL and bench of commit b19acff. Times are the wall
time of each run on the shared machine, with the layout flow running beside
them.

.. list-table::
   :header-rows: 1

   * - run
     - simulated (us)
     - wall time (s)
     - result
   * - ``workload``
     - 12
     - 0.66
     - pass (lookup rate 100%, miss rate 100%, hit latency 6 cycles)
   * - ``inval``
     - 13
     - 0.42
     - pass
   * - ``disable``
     - 34
     - 1.42
     - pass
   * - ``tracker``
     - 9
     - 0.53
     - pass
   * - ``replace``
     - 43
     - 2.42
     - pass
   * - ``prefetch``
     - 14
     - 0.63
     - pass
   * - ``core_reset``
     - 5
     - 0.29
     - pass
   * - ``fab_reset``
     - 3
     - 0.17
     - pass
   * - ``tap``
     - 31
     - 0.93
     - pass
   * - ``por``
     - 6
     - 0.30
     - pass
   * - ``bist_fault``
     - 21
     - 1.10
     - pass
   * - ``random``
     - 16
     - 0.69
     - pass

The runs take 9.6 s together, inside the 40-second budget.

Install wait
------------

The install buffer used to grant its lowest waiting entry first. When the
``replace`` run offered all 2,048 pages of its fill at once, one entry waited
13,624 edges for the read-modify-write slot, and a page of bucket 3 reached
the array after the seven pages of that bucket that completed later. No answer
at the ports was wrong, but the bucket's ways were no longer in completion
order and the predicted victims missed. The buffer now grants its oldest
waiting entry, and the fill is again offered all at once.

We bound the wait from the transfer of a completion to the write of its
install. Completed tracker entries leave in the order of their completions, so
a completion waits behind at most ``TRACKER_DEPTH`` - 1 others in the tracker
and then behind at most ``INSTALL_DEPTH`` - 1 older entries in the install
buffer. One install holds the read-modify-write slot for at most 8 edges: up to
two for a lookup ahead of the read, four from the read at S1 to its result at
S5, and up to two more before the write. The bound is therefore

    install_wait = (TRACKER_DEPTH + INSTALL_DEPTH) * 8

which is 160 edges at depth 16. The bench reads ``TRACKER_DEPTH`` from
``ATC_CONFIG`` and holds ``INSTALL_DEPTH`` at the design's 4.

The check runs at the end of the ``replace`` run. Every bucket of function 19
is filled in way order, one page index at a time, so that way 0 holds the next
victim. Then one new page a bucket streams in with a lookup offered in every
cycle, and the host answers in 20 cycles, so the tracker and the install buffer
stay full. When the completion of a new page transfers, a lookup of its
bucket's way 0 page is put ahead of the stream ``install_wait`` edges later,
and it must miss. A hit means that the install had not reached the array in
time. The bench cannot see the buffer's grant at the ports, so this lookup
stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - install buffer grant
     - longest wait for the slot in ``replace`` (debug build)
     - wait check
   * - lowest waiting entry first
     - 13,624 edges
     - fails: ``install of func 19 page 0x4130007180b (bucket 3) had not
       reached the array 160 edges after its completion was taken at edge
       43119``
   * - oldest waiting entry first
     - 20 edges
     - passes

Order of waiting answers
------------------------

The interface specification (section DMA response channel) bounds how far the
answer of a lookup that waited for the host can be passed over once it is
queued. The bound comes from two places in the design. The pending buffer
holds the answers in twice ``TRACKER_DEPTH`` slots and reads them out for the
port round-robin. After slot k it takes the lowest answered slot above k, and
the lowest answered slot when there is none above. While a slot holds its
answer the read pointer cannot pass it, so every other slot is read at most
once before it. The response queue gives waiting answers every other place
while S5 responses also wait, and its answer register is empty for the one
cycle after each answer leaves, so at most two S5 responses go before each
waiting answer. While ``dma_rsp_ready`` stays high, waiting answers therefore
leave at most three cycles apart, which gives the 100 cycles that the
interface specification states.

The bench cannot see the slots, so it measures at the ports how many answers
queued after a waiting lookup's answer leave before it. It watches every
lookup that is linked to the tracker entry of a completion that the block
uses. These are the lookup that alone was waiting for the page when its
request was sent, which must have allocated the entry, and the lookups
accepted after the request was sent and at least 16 cycles before the
completion, which met the live entry at S4. The answer of such a lookup is
queued two cycles after its entry leaves the tracker, and entries leave in
the order of their completions. A response whose answer the host first gave
after that completion was therefore queued later. The check counts these
responses while the lookup waits and fails when more than

    overtaking_bound = (2 * TRACKER_DEPTH - 1) + 2 * (2 * TRACKER_DEPTH + 1)

of them leave ahead of it, which is 97 at depth 16: one answer from each
other slot, and two S5 responses before each of the 32 waiting answers that
can leave ahead of it and before its own. ``DISABLED`` responses are not
counted, since no completion dates them.

The end of the ``tracker`` run exercises the check. With ``dma_rsp_ready``
low, 34 misses fill every slot and both response registers. The port then
takes one response every 30 cycles, and a new miss follows each response
taken. It takes the only free slot, which is the one just read, and is
answered well within the 30 cycles. The run makes 150 such turns.

``make -C formal pending-broken`` builds the bench on a copy of the RTL with
``formal/pending_after_last.patch`` applied, which is the mutant that counts
slot 6 as not served right after it was served. With it, slot 6 refills
after each read and is read again at every turn, and the other answers wait
until the run stops.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - pending buffer
     - most later answers ahead of a watched lookup
     - overtaking check
   * - RTL as it is
     - 24 in ``tracker``, 5 in ``replace``, 3 in ``inval`` and ``random``,
       0 in the other runs
     - passes in all twelve runs
   * - slot 6 counted as not served after it was served
     - more than 97 in ``tracker``
     - fails: ``tag 300 func 9 page 0x409000c0007, whose completion was taken
       at 5574, overtaken by 98 later answers (bound 97)``, at cycle 9075

The figures for the RTL are from the run named in Results above. The failing
line is the same in the sign-off command's own run of this mutant (number 8
of its draw) and in ``make -C formal pending-broken``.

Lookup port closures
--------------------

The interface specification (section DMA lookup channel) lets
``dma_req_ready`` drop for up to two cycles at a time while other operations
take the pipeline slot. The monitor counts the cycles in which a lookup is
offered and ``dma_req_ready`` is low while the core is up, no BIST run owns the
port and at most six lookups are unanswered, so that neither reset, init
sweep, BIST nor answer room is the reason, and fails the third such cycle in a
row. It runs in every run, and each run prints its count and longest closure.

The ``prefetch`` run ends with a phase that brings the three kinds of request
together. Function 13 has a range of 256 buckets with 80 warm pages, and a
lookup of one of them is offered at every edge. Ring 9 (4 KB stride, depth 8)
is programmed with a new base and rung at head 0 forty times, each once its
last doorbell was taken and at least 80 cycles after the last, and the host
answers 2 to 10 cycles after each request. Each doorbell's eight probes miss,
so the write pass of one install, the read pass of the next and the probe's
reserved slot meet while the hits stream. The phase fails unless each of the
320 probe pages sent exactly one request, at least 1,600 offered cycles were
counted and the port closed at least once a round.

``make -C formal ready-gap`` proves the bound at the arbiter for every
sequence of its inputs (``formal/ready_gap_check.sv``, k-induction): the
admission flop is never low for a third cycle in a row when the answer room
was there. ``dma_req_ready`` is that flop gated by the reset, init and BIST
flops alone. The proof does not cover the answer room, which the bench checks
through the six-lookup condition.

``formal/ready_gap_before.patch`` puts back the admission rule that counted
the request granted in the current cycle as still waiting and did not see the
transfer at the edge. ``make -C formal ready-gap-broken`` runs the
``prefetch`` run on it and ``make -C formal ready-gap-before`` the property;
both must fail, and both are in ``make -C formal broken``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - arbiter
     - ``prefetch`` run
     - property
   * - RTL as it is
     - passes: 937 of 5,119 offered cycles closed in the phase, at most 2 in a
       row, 320 probe requests; no other run closes the port more than once
       in a row
     - proved by k-induction
   * - admission rule before the mend
     - fails: ``dma_req_ready low 3 cycles in a row with a lookup offered and
       4 unanswered (bound 2)``, at cycle 10782
     - fails at step 3
   * - the opening after two closed cycles removed (``admit_forced`` tied
       low)
     - passes, and so do ``workload``, ``inval``, ``tracker``, ``replace`` and
       ``random`` with seeds 1 to 3: no run brings three waiting requests
       after two closed cycles while at most six lookups are unanswered
     - fails at step 3

The figures for the RTL are from the run named in Results above; the failing
line and step are from ``make -C formal ready-gap-broken ready-gap-before``
on commit 5632939. The third row is a probe run by hand on the same commit:
the bench built from a copy of the RTL with that one change, and the
property's bounded check on it. Only the proof kills that change, so it is a
weakness of the bench: a draw of the sign-off command's mutants check that
falls on that term would survive.

Mutants
-------

The score is from the sign-off command's mutants check in the run named in
Results above (``signoff run signoff/atc.toml --only
lock,design,bench,coverage,mutants -j 3``, commit 065478a, 6 minutes), with
every run passing first.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 30 of 30 (2 more proved equivalent by the check)
     - 26
   * - control logic
     - 19 of 20 (the survivor is proved equivalent below)
     - 14

Each survivor of an earlier draw has a directed test that fails with the
mutant on. The run and the failing check are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - mutant
     - run
     - what fails
   * - drain flag of a completion leaving the tracker, reset inverted
     - ``inval``
     - The answers of a completion taken with the invalidation, which left
       the tracker after the compare window, leave after ``inv_cpl``.
   * - cancel condition of tracker entry 2 stuck off, so the entry is marked
       stale
     - ``inval``
     - The waiters get the answer of a request sent again, not the answer of
       the completion taken with the invalidation.
   * - PLRU row 126 written for bucket 94
     - ``replace``
     - Bucket 126 keeps the page that its PLRU chose and loses another.
   * - retry not capturing the translation of slice 2
     - ``replace``
     - A retry that hits way 4 returns a translation the host never gave.
   * - first page of a prefetch window loaded outside its state
     - ``prefetch``
     - The first page of a wrapped window is probed twice and asked for
       twice.
   * - fabric clock mux select stuck off, and its test clock stuck low
     - ``por``
     - In scan shift with ``fab_clk`` stopped, a fabric reset does not act.
   * - bridge idle without the request term
     - ``tap``
     - The access after a fabric reset overtakes a ring write that waits for
       BIST, and the write is lost.
   * - pending buffer round-robin mask of slot 6 (``after_last``), slot 6
       counted as not served right after it was served
     - ``tracker``
     - An answer is overtaken by more than 97 answers queued after it (see
       Order of waiting answers).

One mutant survives the check: the match of ``WINDOW`` inverted in the logic
of ``start_q`` in ``atc_prefetch``. The register then takes the head index in
every state but ``WINDOW`` and ``RESUME`` (whose own load is kept), so its last
load before ``WINDOW`` is in the last cycle of the context read, one cycle
early. The check proves a mutant equivalent when it changes no output of the
block under any inputs from a start of zeros. Its proof left this one
undecided (no output differed in 7 frames), so it is proved separately in the
same terms by ``make -C formal prove``.

The proof (``formal/prefetch_start.sby``, SymbiYosys with Yosys and Yices)
compares the engine of ``rtl/atc_prefetch.sv`` with a copy changed by
``formal/prefetch_start_window.patch``. Both run on one ring context
(``rtl/atc_ring_context.sv``), which the original engine drives. While the two
engines agree on every output, that context is the one each of them would
have alone, so the first output where they part shows in the miter. Every
output is compared in every cycle, valid or not. All inputs of the two
modules are free, the reset and the clock among them, every flop and latch
starts at zero, and the clock gates keep their latch and AND gate, clocked
as written.
The read data and fail flag of the context macro take any value in every
cycle. The clock gates' test pin is held low, since the interface
specification leaves the function undefined while ``scan_en`` or the
clock-gate override is set. The rest of the block sees only these outputs, so
equal outputs here mean equal outputs of the block.

The proof is a k-induction over 8 steps (four clock cycles, since the clock
is an input). Helper assertions, proved with it, state that the two engines
hold the same registers apart from ``start_q``, that the changed engine holds
the head index in ``WINDOW``, and that the two agree on ``start_q`` in
``RESUME`` and ``SPLIT``, the last states that load and read it. The size of
the ring cannot change between the last cycle of the context read and
``WINDOW``, because the context is loaded in the hold cycle of the
read-modify-write and done is given in its write cycle.

``make -C formal prefetch-start-broken``, part of ``make -C formal
broken``, runs the same miter on a copy that is not equivalent (``formal/prefetch_start_hold.patch``): ``start_q`` is not loaded
in the last cycle of the context read either, so it keeps the head index
masked with the ring size from before the context was loaded. The bounded
check of the outputs (40 steps) must fail there, and the target fails unless
it does.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - changed copy
     - target
     - result
   * - ``start_q`` loaded in every state but ``WINDOW`` (the survivor)
     - ``make -C formal prove``
     - PASS: base case and induction over 8 steps, in 2 s
   * - ``start_q`` loaded in every state but ``WINDOW``, and not in the last
       cycle of the context read
     - ``make -C formal prefetch-start-broken``
     - FAIL as it must: the output comparison fails at step 17. After reset
       the first doorbell reads a ring of 256 descriptors, the changed engine
       starts its window from the head masked for a ring of one, and
       ``probe_page`` differs

A time-out or an undecided run fails both targets: ``prefetch-start``
passes only on a PASS status of the induction, and
``prefetch-start-broken`` only on a failure of the output comparison. Each run is limited to 900 s. These targets are outside CI.

The checks added for the TAP pause states and for a disable during a sweep
were seen to fail on a copy of the RTL with one fault each: Pause-DR going back
to Shift-DR, Capture-IR ignoring TMS, the sweep's abort state never left, and
an abort ignored while the sweep waits for the function's requests.

Coverage
--------

The coverage check over the twelve runs, in the run named in Results above,
gives 99.4% of lines (1,227 of 1,234) and 99.6% of branches (669 of 672),
against a bar of 90%. What is left cannot be reached by any input.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - place
     - reason
   * - ``default`` item of the state case in ``atc_ahb_slave``,
       ``atc_inv_engine`` and ``atc_prefetch``
     - Each state register has a synchronous reset and is only ever loaded
       with one of the listed codes, so the unused codes never occur.
   * - ``index_width`` in ``atc_pkg``
     - A constant function, evaluated only when the widths are elaborated.

Netlist simulations
-------------------

The hand-off includes a scan shift and a BIST simulation of the final netlist,
and a four-state check that no control output is unknown after reset is
also required. The sign-off command runs the testbench on the netlists in
two states with the scan inputs held off, so we run these three ourselves,
together with bad inputs on which each of them must fail. They share one
harness (``scripts/netsim/netsim_tb.sv``) and run from ``scripts/netsim.mk`` on
the netlist named by ``NETLIST``, by default the final netlist
(``build/flow/6_final.v``). The shift and BIST runs take the chains and the TAP
sequences from the test descriptions of the document Test of the address
translation cache, which are the STIL file that ``make stil`` writes from the
final database and the ICL and PDL of the TAP. Another netlist needs the STIL
file of its own database, given by ``STIL_DB`` and ``STIL_FILE``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - target
     - simulator
     - passes when
   * - ``netsim-shift``
     - Verilator
     - The chains of the STIL file agree in length and inversion with a trace
       of the netlist, every chain returns its shifted stream at ``scan_out``
       bit for bit, and every scan cell holds the value that its place and
       polarity in the STIL file give it.
   * - ``netsim-bist``
     - Verilator
     - Four runs from TAP vectors generated from the ICL and PDL, one with
       every macro sound and three with a fault in one macro each, read back
       the status that the PDL expects, and the decoded read-back names the
       faulty macro and no other.
   * - ``netsim-xcheck``
     - Icarus
     - No control output is X or Z at 1,150 falling edges of ``core_clk`` from
       100 ns on, and the outputs then hold their idle values.
   * - ``netsim-broken``
     - both
     - Each of five bad inputs makes its check fail with the message expected
       of it.

``make netsim`` runs the first three. Each step is cut off after ten minutes,
and a run passes only with a clean exit, a ``NETSIM PASS`` line and no
``NETSIM FAIL`` line. A target reads the netlist or database that the flow has
left, fails when it is missing and never starts a flow stage.

Cell models
~~~~~~~~~~~

The kit ships Verilog models for the RVT flavour only. Make renames them to the
LVT and SLVT names at run time, into ``build/netsim``. Icarus uses the kit's
models as they are, sequential tables included, so flops and latches start at
X. For Verilator the sequential cells come from two-state models of our own
(``scripts/netsim/seq_cells.v``), because with the kit's tables a Verilator
build of the synthesis netlist took 20 minutes and its BIST run never reported
done. Icarus with the kit's tables and Verilator with our models read the same
``BIST_STATUS`` (0x003) on the synthesis netlist. Memories use the project's
macro model (``sim/fakeram_256x128.sv``), whose words start at X in Icarus.
Every cell model has zero delay.

Scan shift
~~~~~~~~~~

``make stil`` traces the eight chains in the final database and writes the
STIL file from that trace, with every cell in chain order, the polarity of each
cell, the inversion of each chain and the ``test_setup`` macro (Test of the
address translation cache, sections Scan timing and Checks).
``netsim-shift`` reads the chains from that file. Every scan flop of the
netlist must stand on exactly one chain, and the length and inversion of each
chain must agree with a second trace made on the netlist itself by
``scripts/netsim/scan_chains.tcl``. That trace follows each ``scan_in``
through buffers, inverters and lockup latches from flop to flop, and it fails
on a chain that breaks, forks, loops or ends at another chain's port.

The harness replays ``test_setup`` from the STIL file. In 46 TCK cycles it
resets the block and the TAP, writes 0b11 to ``SCAN_CONFIG`` and reads it
back, with TDO compared wherever the STIL file gives a value. The harness then
stops both clocks, raises ``scan_en`` and shifts on the ``core_clk`` pin alone
with the STIL shift timing. The cycle is 5 ns, ``scan_in`` changes at 0 ns,
``scan_out`` is strobed at 1 ns and the clock rises at 3 ns. Each chain takes a
maximal-length sequence of degree 16 from a seed of its own, for the length of
the longest chain plus 16 cycles, and then a single one at a cycle of its own.

Two comparisons judge the shift. At every strobe ``scan_out[i]`` must equal
the bit shifted in L cycles before, inverted if the STIL file says the chain
inverts, where L is the chain length in the STIL file. Over the last 16 cycles
of the sequence the harness also reads the ``QN`` pin of every scan flop and
compares it with the value that the cell's place and polarity in the STIL file
give it. No 16 bits in a row recur in the sequence, so a cell out of its place
reads wrong, and a chain of the wrong length or two crossed chains read wrong
at ``scan_out``. Verilator has no X, so every flop starts at a random value
(``+verilator+rand+reset+2``).

Reset X check
~~~~~~~~~~~~~

All four resets are low from time zero for 120 ns with the three clocks
running. That is six TCK edges and more, against the two edges that a domain
needs to enter reset. They rise together. Every input is low except ``tms``,
``ahb_hready`` and the ready inputs of the output channels, which are high.
Ten control outputs are judged at 1,150 falling edges of ``core_clk`` from
100 ns on, which takes in the 256-cycle init sweep. They are
``dma_req_ready``, ``dma_rsp_valid``, ``db_ready``, ``ats_req_valid``,
``ats_cpl_ready``, ``inv_req_ready``, ``inv_cpl_valid``, ``ahb_hreadyout``,
``ahb_hresp`` and ``tdo``, and at the end they must read 1, 0, 1, 0, 1, 1, 0,
1, 0 and 0. Payloads and ``scan_out`` may stay unknown while their valid is
low, so their unknown bits are counted and printed but not judged.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The TAP vectors of each run are generated from the PDL procedure ``bist_run``
through the ICL, one TCK cycle a line with the expected TDO (Test of the
address translation cache, sections TAP registers and Checks). The procedure
reads IDCODE, checks that ``BIST_STATUS`` reads zero, writes 1 to
``BIST_RUN``, waits 1,250 TCK cycles and reads ``BIST_STATUS`` against the
value the run expects, 1,361 TCK cycles in all. The instruction codes, register
widths and bit places all come from the ICL. The harness resets the block, waits for ``dma_req_ready`` so that
the block is idle, and replays the vectors.

One run has all nine macros sound. Three more have a bridging fault in one
macro each, named by its fail flag alias in the ICL, which also gives the
macro's instance. The macro model stores data bits 3 and 4 of that instance as
their AND, and the target first checks that the instance name matches exactly
one macro of the netlist. After the run the read-back is decoded through the
ICL aliases. It must show done, pass only when no macro failed, and the fail
flag of the faulty macro alone.

Bad inputs
~~~~~~~~~~

``make netsim-broken`` runs each check on a bad input and passes only when
the run fails with the message expected of it. The two STIL copies still name
every scan flop once and are not held against the netlist trace, so only the
simulation can find them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - bad input
     - check
     - must report
   * - STIL copy with the last cell of chain 3 moved to the head of chain 4,
       so that one chain length is wrong
     - shift
     - a ``scan_out`` mismatch on chain 3 or 4
   * - STIL copy with cells 100 and 101 of chain 5 swapped
     - shift
     - cell 100 or 101 of chain 5 out of place
   * - ICL with the ``BIST_STATUS`` code changed from 0b0100 to 0b0101
     - BIST, sound macros
     - a wrong ``BIST_STATUS`` read-back
   * - fail flag 5 held at 1 in the netlist
     - BIST, sound macros
     - a wrong ``BIST_STATUS`` read-back
   * - ``inv_cpl_valid`` left undriven
     - reset X check
     - ``inv_cpl_valid`` unknown after reset

Results
~~~~~~~

These results are from the final netlist of the third full pass (runs/010)
with the current scripts. That netlist was written before the last RTL changes
to the register bridge and the install buffer, so the results do not cover
them. Every check passed, and every bad input failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - shift, chains
     - Chains 0 and 1 have 1,739 cells and chains 2 to 7 have 1,738, 13,906
       in all, as in the netlist trace. Chains 0 and 1 invert from
       ``scan_in`` to ``scan_out``. One lockup latch, ``scan_lockup_0_0``,
       sits in chain 0 after cell 1,641.
   * - shift, comparisons
     - 0 mismatches at ``scan_out``, 0 of 13,906 cells out of place
   * - shift, ``test_setup``
     - 46 TCK cycles, ``SCAN_CONFIG`` read back as 0b11
   * - BIST, all nine macros sound
     - ``BIST_STATUS`` 0x003, no failing macro
   * - BIST, fault in the tag macro of slice 2
     - 0x011, names ``u_core.g_slice[2].u_slice.u_tag`` alone
   * - BIST, fault in the translation macro of slice 1
     - 0x081, names ``u_core.g_slice[1].u_slice.u_translation`` alone
   * - BIST, fault in the context macro
     - 0x401, names ``u_ring_context.u_context_sram`` alone
   * - reset X check
     - pass, no control output unknown

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - reported failure
   * - chain length wrong
     - ``chain 3 cycle 1737: scan_out 0, expected 1``
   * - two cells swapped
     - ``chain 5 cell 100 u_core.u_rsp_queue.entry[5][36]$_DFFE_PP_: QN 1 at
       cycle 1740, expected 0``
   * - ``BIST_STATUS`` code wrong in the ICL
     - ``tap bist_status read 00000000000, expected 00000000011``
   * - fail flag 5 held at 1
     - ``tap bist_status read 00010000001, expected 00000000011``
   * - ``inv_cpl_valid`` undriven
     - ``unknown after reset: inv_cpl_valid``

Wall times are from the shared build machine under load, with four threads for
the Verilator build. ``netsim-bist`` and ``netsim-broken`` reuse the builds
made by ``netsim-shift`` and ``netsim-xcheck``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - wall time
   * - ``stil``
     - 11 s
   * - ``netsim-shift``
     - 199 s with the Verilator build, of which 4 s is the run
   * - ``netsim-bist``
     - 34 s for the four runs
   * - ``netsim-xcheck``
     - 68 s with the Icarus build
   * - ``netsim-broken``
     - 67 s

Open items
~~~~~~~~~~

The cell models have zero delay, so these runs do not check the shift timing.
A timed shift run exists (``make netsim-shift-sdf``, Icarus with SDF written
from the final database with one corner loaded), but neither corner ran to the
end. Both the SS and the FF run were cut off at their 20-minute limit, since
Icarus took about 8 minutes to annotate the cell delays of the flat netlist and
would need hours for its 263,000 net delays, and even a run with few delays
annotated had not shifted a load after 18 minutes. Icarus also skips the
models' setup and hold checks, so a finished run would catch only a hop that is
a whole cycle off. Both runs also stop on an SDF net delay to
``ats_req_tag[5]``, which the netlist ties together with ``ats_req_tag[4]``.
The target stays out of the project's own checks until a run can finish.
No outside ATPG or IJTAG tool has read the STIL file, the ICL or the PDL. Only
our own scripts and these simulations have. The STIL file describes the
capture procedures, but they are not simulated, since there are no ATPG
patterns. Verilator has two states only, so an unknown value in a chain shows
in the shift only when its random start value differs from the expected one.
