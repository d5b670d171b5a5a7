Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the
plan. Each worked concrete cases through it and reported only faults that they could show.
A second review of the plan added six cases on configuration, tag masks and reset. The table
keeps each fault, its severity, the fix in the specification, and the test or run that covers
it. A row whose cover is marked "open" has no passing test or run yet, and is listed among
the open items of the README. The last table holds a fault that the top bench found after the
reviews.

Bench runs are named by their plusargs (``test=workload`` and so on) and are described in
tb/README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Sixteen LDs open their epochs together at the minimum length with 1-flit batches every
       4 cycles. A tag-mask job and a data job for every batch need 7 lane cycles per 4, so the
       backlog grows and batch 16 lands at cycle 76 against the 41-cycle lead.
     - high
     - The mask is needed only at the epoch's end. The mask of epoch N+1 is a low-priority job
       that uses lane slots no data job wants. Minimum epoch length 16 flits.
     - ``test=workload``: ``late_flits`` 0
   * - 2
     - A mask written to the row that also holds the partial hash (no write mask) corrupts the
       fold of the epoch in progress.
     - high
     - The two masks of a context share their own row, selected by epoch parity and merged by
       read and write. Z and L*H are in the other row.
     - ``test=order``: batches crossing epoch ends; pipeline model
   * - 3
     - Segments A, B, A of 1-flit batches: the fold of A is registered too late for A's next
       segment, and skipping the fold between same-context segments misses an epoch end
       inside a batch.
     - high
     - State Z = Y*H, fold by H^5 to H^2, carried-in Z with the second block, a
       context-tagged bypass from the fold register. Fold whenever the context or epoch
       changes.
     - ``test=order``: alternating LDs with 1-flit batches, epoch end inside a batch; ghash_unit bench ``test=alternate``
   * - 4
     - A key switch takes effect after the old key was already used for the next epoch, or an
       install rewrites the hash powers of an epoch still in flight.
     - high
     - Config takes effect at a point in the scheduler's order that the response reports.
       In-flight count per context. Writes only to the pending set, and only when it is not
       in flight. Switch at the first epoch start scheduled after it.
     - message model; ``test=rotation``
   * - 5
     - A status read is answered after a later data flit because data had egress priority.
     - medium
     - Every ingress flit gives one egress flit in ingress order. Only MAC flits slip.
     - ``test=order``: status reads between data flits
   * - 6
     - After reset the memories hold random state, so a never-keyed LD can look active, and a
       reset in the middle of an epoch leaves counters ahead of flits never sent.
     - medium
     - Valid flags, active selectors and in-flight counts are flops cleared by reset. Data of
       an LD with no valid active set is discarded with a ``NO_KEY`` response.
     - four-state simulation of the top (run F3); ``test=reset``
   * - 7
     - A flit sent in the first cycle after the arbiter leaves reset is lost while the block is
       still in its synchronizer, and egress credits sent during reset are lost.
     - medium
     - Senders start at zero credits. The block returns credits only after reset and the
       quiet time. ``desc_ready`` is low in reset.
     - ``test=reset``: access in the first cycle after reset
   * - 8
     - Near the west end the band carries about 1,670 wires against 1,822 tracks, and over a
       macro only M6 is left.
     - high
     - Scheduler in the front end beside the key store and counter file. Broadcast in two
       200-bit beats, keystream in 64-bit beats, ciphertext to GHASH one block a cycle. Band
       sized from the crossing-wire table.
     - top global route (T5): no overflow in the band, 142 overflowing edges at the mouth of
       the XOR column; after the regions and the registered crossings, C10's global route has
       no overflow (18.8% of resources) and its detailed route (R5) ends with no marker
   * - 9
     - A schoolbook 128x128 multiplier is about 32,500 cells, more than GHASH's budget.
     - high
     - Karatsuba multiplier over the 4 stages.
     - ``ghash_unit`` synthesis (G1, 28,134 cells) and placement (G5, 56.0%)
   * - 10
     - The SRAM has all its signal pins on one vertical edge, so keystream buffers in a row
       cannot face the XOR, and a 10 um channel is short of tracks.
     - high
     - Back end in the north-east: ``u_ksb_a`` (MY) and ``u_ksb_b`` (R0) face each other
       across the XOR column.
     - top floorplan and placement (T5) with ``u_ksb_a`` MY and ``u_ksb_b`` R0; the global
       route overflowed at the column's mouth in T5, and C10's has no overflow and routes to
       no marker (R5)
   * - 11
     - After an 8-cycle egress credit stall two data flits leave on consecutive cycles and put
       8 blocks into GHASH in 2 cycles.
     - medium
     - GHASH input queue of two flits with credits. A data flit leaves only when GHASH has
       room.
     - ``test=credits``: egress stall then burst, MACs checked
   * - 12
     - Registering every input at its pin puts ``scan_en`` on a flop that toggles in shift.
     - medium
     - ``scan_en`` is never registered. ``rst_n`` goes only to the synchronizer.
     - scan shift simulation through all 54 chains of the placed top (S4) and of the top's
       final netlist (S7)
   * - 13
     - A counter seed near 2^64 wraps the invocation counter and repeats an IV under one key.
     - medium
     - The counter does not wrap. The set is exhausted and its data answered ``EXHAUSTED``.
     - ``test=config``: ``EXHAUSTED`` after a seed of 2^64 - 1
   * - 14
     - Scan flop overheads at the slow corner leave about 745 ps of logic, not 820, so a
       750 ps round has no margin.
     - medium
     - Budget corrected. A round closes in one cycle and the S-box form is chosen for depth.
     - placed timing of ``cipher_lane`` (L9, -1.7 ps); whole sign-off of the routed lane at
       +15.3 ps after a threshold swap on the routed database (L13)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A key switch that waits for the LD's next epoch boundary while holding all later data
       hangs the port, because the held data is what reaches the boundary. An idle LD and the
       first switch after reset hang the same way.
     - high
     - The switch is answered when it runs and releases the data. It takes effect at the
       LD's next epoch start in the scheduler, at once if the LD has no open epoch, and a
       ``SET_START`` response marks it on egress.
     - ``test=rotation``
   * - R2
     - With 1-flit batches of one LD the mask of epoch N+1 can reach GHASH before the MAC of
       epoch N-1 has used its mask, which shares the parity slot.
     - high
     - The mask job of epoch N+1 issues only when no MAC of the context is outstanding.
       A data flit that ends an epoch waits until its mask is stored.
     - ``test=credits``: one LD streaming under egress backpressure
   * - R3
     - An install for the set that a switch has just made pending waits for that set's
       in-flight flits, which are queued behind the install, so the port hangs.
     - high
     - An install, seed or length write to a set in flight is answered ``BUSY`` at once and
       changes nothing.
     - ``test=rotation``: install right after a switch
   * - R4
     - The receiver leaves reset earlier than the block and returns egress credits while the
       block's credit counter is still in reset, so they are lost.
     - medium
     - A quiet time of 16 cycles after ``rst_n`` rises, before either end returns a credit.
       The block's reset ends within 3 cycles of ``rst_n`` rising.
     - ``test=credits``: 31 egress credits returned from the last cycle of the quiet time, all used
   * - R5
     - A counter seed to a set that has already encrypted data rewinds its invocation counter
       and repeats GCM keystream under the same key.
     - high
     - A used flag per context, set by its first segment and cleared only by a key install.
       A seed to a used set is answered ``USED``.
     - ``test=config``: seed after use
   * - R6
     - An epoch length written after the key install leaves ``L * H`` for the old length, so
       every MAC of the set is wrong.
     - high
     - Every install, seed or length write restarts the preparation (hash key and the first
       two masks), and the set is not ready until it finishes.
     - ``test=config``: length change after install

Review of the ECO revision north
--------------------------------

The section on the revision north in the plan was given, with the requirements, to a reader who
had no part in it, who probed R6's layout and its sign-off parasitics for each case. The plan
and eco/north/north.tcl were then changed as the table says. The revision has not yet been
routed or signed off, so every cover is open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The egress channel has 546 pins (545 outputs and ``egr_credit``), and the plan's pitch
       left them 0.024 um from the wide supply stripes, whose rule is 0.072 um. With that rule,
       M5 at 9 tracks and M7 at 7 tracks give 522 slots between ``u_ghash`` and the corner.
     - high
     - The script takes each layer's free tracks from the database's supply wires with 0.2 um
       of clearance, keeps pins at least four tracks apart on a layer and merges the layers in
       bus order: 742 or more slots for 546 pins.
     - open: the revision's routing and drc checks
   * - N2
     - ``place_pin`` snaps to a track and may land on a stripe; an M7 pin 0.024 um wide is
       refused (PPL-0034).
     - medium
     - Pins are placed on computed free tracks, M7 pins are 0.032 um wide, and the placed pins
       are checked against the supply wires after placement.
     - open: the revision's routing check
   * - N3
     - The egress flops sit at x = 335.5 to 374.2 um and y = 182 to 258 um, and the keystream
       buffers end 49 um below the edge, not under the pins.
     - low
     - The plan's figures are corrected. The strip above the buffers is 9.7% cells, so the
       output buffers fit beside their pins.
     - plan, section on the revision north
   * - N4
     - 69 egress paths carry 129 repair buffers toward the east edge. Left in place, with the
       output buffers moved and the inverters upsized, the worst egress path reads about
       -21 ps at SS against 470 ps.
     - high
     - The script removes those repeaters and lets repair buffer the new nets, after the
       inverters are sized. Moving them onto the new line read about +110 ps on placement
       estimates.
     - open: the revision's sign-off
   * - N5
     - Only 215 ingress paths have two hold buffers; removing one wherever hold at FF is over
       40 ps leaves 51 paths under 10 ps of hold at FF, and on one-buffer paths goes to -22 ps.
     - high
     - Hold buffers are not removed by rule. Setup repair may remove one only on a path that
       misses setup (six paths are under +20 ps at 515 ps, with 57 to 69 ps of hold at FF), and
       hold repair then restores 10 ps at every corner.
     - open: the revision's sign-off
   * - N6
     - Upsized inverters need free sites; flops and 824 clock dummy loads are only PLACED and
       could be moved by legalization.
     - medium
     - Every instance that the script did not change is locked while it legalizes, so only the
       changed cells move. The route's report counts clock nets whose wires changed.
     - open: the revision's clock_tree check
   * - N7
     - Resizing the inverters reroutes 526 scan links (QN to SI).
     - medium
     - Scan shift through every chain of the revision's final netlist is part of its checks.
     - open: scan shift of the revision
   * - N8
     - Fill changes may enter sign-off's counts; the base's timing ECO already takes out all
       fill, and about 4,400 fill cells in the north strip may change.
     - medium
     - Fill is taken out and put back by the same filler placement, which names each cell by
       its row and site, so unchanged gaps get the same cells. The project's count takes
       sign-off's [frozen] figures against all of the base's instances, fill included.
     - open: the revision's count
   * - N9
     - The plan gave no route method, and no incremental route of the top had been shown to
       converge.
     - high
     - The plan gives the method of the timing ECO (flow/lib/eco.tcl and eco_route.tcl) on eight
       threads, and the base's own timing ECO is its first test.
     - the base's timing ECO (runs/biotite_ide_eco.rst)
   * - N10
     - Built on R6 as it is, the revision inherits R6's hold, electrical and IR misses.
     - high
     - The revision starts from the base's timing ECO, the delivered base.
     - eco/north/rules.mk (ECO_SOURCE)
   * - N11
     - A repair over the whole design widens the change beyond the egress channel.
     - low
     - Repair runs with the base's margins, which the base's timing ECO has already met, so it
       finds work only on the changed nets and the tightened ports.
     - open: the revision's count

Found by the bench after the reviews
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Sixteen LDs at epoch length 16, 1-flit batches with an LD change at every batch, data
       flits one every 4 cycles and the descriptors offered 3 cycles apart, so the arbiter runs
       ahead of its lead. The two lane credits came back 7 or 8 cycles after issue, which held
       the jobs at one every 4 cycles, and a key job issued only when the data register was
       empty. A tag-mask job waited about 2,000 cycles and the epoch ends waited for their
       masks: 4,292 cycles per 1,000 flits and 303 late flits.
     - high
     - Fixed. The job generator uses a lane credit in the cycle it returns (a 6-cycle loop, so
       two credits carry the ring's two jobs every 7 cycles), and a mask goes ahead of any data
       job that is 10 or more flits ahead of egress. Now 4,000 and no late flit.
     - ``make throughput-checks``
   * - B2
     - Batches of 56 to 64 flits at the sustained rate, one flit every 4 cycles, 2 or 16 LDs in
       turn. A batch entered stage A only with all its keystream rows reserved in the 64-row
       ring, so a 64-flit batch waited until the one before it had left egress (its first flit
       left 30 cycles after it arrived), and a mask waited 150 to 167 cycles behind the data
       jobs of a long batch: up to 5,644 cycles per 1,000 flits with E = 16, 4,448 with E = 64.
     - high
     - Fixed. A batch enters stage A with its worst-case segment count free in the egress
       segment queue and in a new four-entry job queue, so the scheduler never stops inside a
       batch and a config flit at the ingress head cannot wait for it. Each data job waits in
       the job generator for its own keystream row. Masks take priority as in B1. Every row
       now gives 4,000 with no late flit.
     - sign-off bench ``+test=long`` (seven rows)
   * - B3
     - A ``KEY_INSTALL`` inside the sustained load of 1-flit batches on 15 LDs. The
       preparation's stop of GHASH leaves the block 27 cycles behind for good, the ingress FIFO
       stays full and the scheduler always holds a segment, so a mask waited 1,898 cycles and
       the epoch ends behind it waited: the worst 1,000 flits took 4,295 cycles.
     - high
     - Fixed with B1 and B2. The worst 1,000 flits now take 4,032 cycles with the install alone:
       4,000, seven GHASH slots for the 27-cycle stop and one for the install's own flit (see
       Budgets, Throughput, in the plan). A config right behind the install costs more (B5).
     - sign-off bench ``+test=install``
   * - B4
     - A ``KEY_INSTALL`` next to two 64-flit batches. A preparation's jobs took only the stage
       A and lane slots that no data segment wanted, so the set stayed not ready for about 270
       cycles, against under 200 in the interface note.
     - medium
     - Fixed. A preparation's jobs go ahead of segments at stage A, and key jobs go ahead of
       every data job that is not urgent at the lanes. The set is ready about 80 cycles after
       the install.
     - sign-off bench ``+test=install``
   * - B5
     - A config flit right behind a ``KEY_INSTALL`` that starts a preparation. It starts only
       when the preparation's three jobs have left stage A, and they are issued after the
       urgent data jobs of the batches in progress, so it is answered up to 62 cycles after the
       install's response. In the sustained load of B3 the worst 1,000 flits take 4,043 to
       4,052 cycles with a STATUS behind the install, 4,063 to 4,072 with a second install, and
       4,035 and 4,039 where the ``KEY_SWITCH`` comes one or two flits after the install.
     - low
     - Not fixed. The interface note gives the wait. The cost stays within the 17 GB/s that
       the block offers against the link's 15, and falls only on a config right behind an
       install.
     - runs/config_wait.rst; sign-off bench ``+test=install +install_after=599`` (fails)

Review of the job queue change
------------------------------

The change that fixed B1 to B4 (job queue, rows taken per job, job priority) was reviewed
against the requirements and the plan alone, by cases worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - Without the row reservation the scheduler could run up to 12 segments of 64 flits
       ahead of egress. One context's 7-bit in-flight count then wraps, and its count of MACs
       out passes the plan's 7.
     - high
     - Fixed. A batch enters stage A only while at most 96 flits are scheduled and not yet
       left egress, which keeps the in-flight count below 128 and the MACs out below 16 (the
       counter is 4 bits). The plan derives both bounds, and the scheduler and the flags assert
       them.
     - assertions ``flits_ahead_bound``, ``inflight_bound``, ``mac_count_bound``
   * - Q2
     - A preparation's three jobs went ahead of urgent data jobs at the lanes, so under the
       sustained load the next data job could wait about 14 cycles and its keystream miss the
       41-cycle lead.
     - medium
     - Fixed. An urgent data job goes first; key jobs, a preparation's included, come next.
       The preparation beside 64-flit batches is then ready about 80 cycles after the install.
     - sign-off bench ``+test=install``
   * - Q3
     - The plan said that ``D`` counts batches whose last segment has left stage A, which would
       count a dropped and restarted segment twice, and that mask jobs count at "issue",
       which the job generator's issue could be read as.
     - low
     - Wording. The RTL counts ``D`` at stage C, which a dropped segment does not pass, and
       counts a mask job as issued when it leaves stage C. The plan now says so.
     - plan text
   * - Q4
     - The reservation's wording "one plus one for each started group of 16 flits after the
       first" reads as four for a 64-flit batch.
     - low
     - Wording. The plan gives 1 + ceil((n - 1) / 16) with a table.
     - plan text
   * - Q5
     - "Back-to-back 64-flit batches without a bubble": the job generator stops issuing for a
       few cycles between batches while the next batch waits for five free entries.
     - low
     - Wording. The plan now says that egress has no bubble, as the long-batch rows show.
     - sign-off bench ``+test=long``

Cases worked without a fault: a config flit against every resource that the scheduler waits
for, sequence-number wrap, reservation counts for batches of 1 to 64 flits with a switch or
an exhaustion inside, discarded batches, mask starvation with the egress head waiting for a
mask, the sustained rate with an LD change at every batch, and a preparation while the
scheduler runs far ahead.
