Biotite-IDE specification
=========================

Biotite-IDE is the transmit CXL IDE key and counter manager of one direction of a x4,
32 GT/s port. It encrypts the 512-bit payload of every data flit with AES-GCM-256 under the
active key set of the flit's LD, and sends a MAC flit at the end of every MAC epoch. It keeps
two key sets for each of 16 LDs, so 32 contexts. The block runs on one clock, ``clk``, at
1.06 GHz (943 ps) in ASAP7, and sustains one 64-byte flit every four cycles with an LD change
at every batch (17 GB/s against the link's 15).

The ports, flit formats and configuration outcomes are in the interface note. This note
gives the structure that produces them: levels, units, pipeline, memories, budgets,
floorplan and clocking.

Levels
------

============  ===============  ===================  =============  ======================================
level         module           instances            planned cells  outline
============  ===============  ===================  =============  ======================================
top           ``biotite_ide``  1                    32,000 own     rectangle 1.5:1, channels at most
                                                                   10 um, 415.692 x 277.02 um
cipher lane   ``cipher_lane``  ``u_lane0`` to       48,000         60% utilization,
                               ``u_lane3``                         101.412 x 114.48 um
GHASH         ``ghash_unit``   ``u_ghash``          40,000         56% utilization,
                                                                   151.524 x 94.77 um
============  ===============  ===================  =============  ======================================

The planned cells are the specification's; a level may synthesise to at most 1.5 times them.
The top's plan is 32,000 of its own cells, because the 544-bit ingress, pin, head and egress
registers alone hold about 6,000 flops (its first synthesis gave 32,466). The outlines are
those frozen at RTL freeze, and each is also a bound on the level's die area (top 115,200 um2,
lane 11,620 um2, GHASH 14,370 um2).

There is one clock, ``clk``, at every level, and two modes: ``func`` (943 ps, ``scan_en``
held at 0) and ``shift`` (10 ns, in which ``scan_en`` is timed from its port to every
scan enable and clock-gate test enable). The reset ``rst_n`` is asynchronous
at the top and passes the ``reset_sync`` two-flop synchronizer. Every other flop has a
synchronous reset, because the kit's scan flops have no asynchronous one.

Units
-----

The top holds the front end (descriptor queue, scheduler, key store, counter file,
configuration), the band (ingress FIFO, broadcast registers, keystream return, flit bus) and
the back end (the two keystream buffers, XOR, egress register, MAC and response insertion).

- Descriptor queue, 8 entries. The 41-cycle keystream deadline counts from the descriptor's
  transfer.
- Scheduler. It splits each batch at MAC epoch boundaries into segments, advances the
  context's counters once a segment, and hands each segment to the job generator and to the
  egress side.
- Job generator. It queues up to four segments behind the one it is working on and turns
  every flit of a segment into one lane job. A data job waits until its keystream row is free.
  The hash key and tag mask jobs go ahead of any data job that is not urgent (see Job
  priority).
- Broadcast. A job is 400 bits (256-bit key, 128-bit counter block, 16-bit tag), sent in two
  beats on a 200-bit bus, registered at the scheduler and once in the band. Every lane takes
  the same words and adds its ``lane_id`` to the block counter.
- Cipher lanes. A ring of ``ROUND_UNITS`` AES-256 round units, each with one key-expansion
  step, as in the pipelined encryptor of "A Brief Analysis of Hardware Design Methods for the
  AES Encryption Algorithm", section 3.2. Lane ``i`` encrypts block ``i`` of every flit.
- Keystream buffers. ``u_ksb_a`` holds lanes 0 and 1 and ``u_ksb_b`` lanes 2 and 3, one
  256-bit row per flit, as a 64-flit ring indexed by the flit sequence number. A present flag
  for each row is kept in flops.
- XOR and egress. The head of the ingress FIFO leaves when its keystream row is present,
  egress has a credit and GHASH has room. The payload is XORed with both rows into the egress
  register, and the ciphertext goes to GHASH one block a cycle.
- GHASH partition. A 4-stage Karatsuba multiplier with four interleaved accumulators, state
  ``Z = Y * H`` per context, fold by ``H^5`` to ``H^2``, a context-tagged fold bypass, and the
  MAC at each epoch end.
- MAC and response insertion. MAC flits are queued as GHASH delivers them and have priority
  at the egress register. Responses take the place of their config flit in the in-order
  stream.

Scheduler pipeline
------------------

The scheduler takes one segment every two cycles at most. A segment is the part of a batch
that lies in one epoch of one context. Its four stages are:

=====  ===============================================================================
stage  work
=====  ===============================================================================
A      take the head descriptor or the rest of the current batch, look up the LD's active
       set, switch and flags; read the counter file row ``ctx`` (invocation counter) and
       the key store row ``32 + ctx`` (IV fixed field, epoch length)
B      read the counter file row ``32 + ctx`` (epoch position) and the key store row
       ``ctx`` (key)
C      counter advance: compare ``ctx`` with the last segment advanced, select its
       forwarded counter and position or the macro read data, cut the segment at the epoch
       end, add the length to the position, and at an epoch end add one to the 64-bit
       invocation counter
D      write the invocation counter (row ``ctx``) and, one cycle later, the position (row
       ``32 + ctx``); pass the segment to the job generator and the egress side
=====  ===============================================================================

The counter file is a 1R1W register file whose read returns the old row when the same row is
written in that cycle. The next segment's stage A overlaps this segment's stage C, so its
reads can miss both writes of this segment, and the segment after that reads both rows after
they are written. Only the last advanced segment is forwarded. A configuration write to a
context's counters clears the forwarding register, so a stale value is never forwarded. The
forwarding register also holds the exhausted flag. A segment whose context was exhausted by
the segment forwarded to it is dropped at stage C, and its flits start again at stage A,
which then sees the flag and discards them or swaps to the pending set. Flags that stage C
writes are seen by stage A from the next cycle.

The segment's length is ``min(remaining flits of the batch, E - position)``. At an epoch end
the position returns to 0 and the invocation counter advances. A counter at ``2^64 - 1`` does
not wrap: the context is marked exhausted instead.

Stage A also decides what a batch gets, from the LD's flags alone.

============================================  ================================================
state of the LD at stage A                    outcome
============================================  ================================================
active set valid and not exhausted            segments under the active set
active set not valid or exhausted, switch     wait until the pending set is ready, swap the
pending                                       active set, and schedule under the new set
active set not valid or exhausted, no switch  the batch is discarded, one response a flit
============================================  ================================================

Where the active set is valid and a switch is pending, stage C decides with the forwarded
position. At position 0 the segment is dropped before stage D, together with any segment that
stage A takes in the same cycle. The scheduler waits until the pending set is ready, swaps
the active set and starts the dropped segment's flits again at stage A as the rest of the
batch. The first
segment under the new set is marked as a set start. Inside an open epoch the segment goes on
under the old set.

The wait for readiness is the only stall that the scheduler adds. It ends when the
preparation of the pending set finishes, which depends on no data flit.

Flags held in flops
-------------------

Per context: valid, used, exhausted, the preparation count (0 to 3), the in-flight count,
the mask-ready flag of each parity, the count of masks made (0 to 2) and the count of
epochs that were scheduled to their end and whose MAC has not returned (0 to 15, at most 9
in use, see Top details). Per LD:
the active set and the switch-pending flag. All are cleared by reset.

- In flight counts data flits from scheduling until GHASH reports them done, plus tag-mask
  jobs from stage C until GHASH reports them stored. A mask job counts as issued, for this
  count and for ``m``, when it leaves stage C, not when the job generator sends it.
- Preparation. An accepted ``KEY_INSTALL``, ``CTR_SEED`` or ``EPOCH_LEN`` sets the count to
  3 and queues the hash key job and the masks of the first two epochs (invocation counters
  ``c`` and ``c + 1``). Each stored result counts down. Ready is valid with the count at 0.
  It also clears both mask-ready flags and the count of unreturned MACs, and sets the count
  of masks made to 2.
- Tag masks. GHASH keeps two mask slots per context, so at most two masks are live. Let
  ``c`` be the context's counter in the counter file (the open epoch's, or the next one's at
  position 0, and ``c + 1`` for an exhausted context, whose last epoch is closed), ``u`` the
  epochs closed at the scheduler whose MAC has not returned, and ``m`` the masks made. The
  masks made belong to epochs ``c - u`` to ``c - u + m - 1``. While ``m < 2``, a mask job for
  epoch ``c - u + m`` is wanted, unless that counter lies beyond ``c + 1`` or past
  ``2^64 - 1``. It passes the scheduler's stages like a segment, so its key and counter reads
  are ordered with the segments' writes, and takes a stage A slot that no segment wants. ``m``
  counts up at issue. A job never waits for a MAC that waits for it, because the oldest
  epoch's mask is always made first.
- When a MAC returns from GHASH, its epoch's mask-ready flag is cleared and ``u`` and ``m``
  count down. When the scheduler closes an epoch, ``u`` counts up.
- A data flit that ends an epoch leaves egress only when the epoch's mask-ready flag is set.

Configuration execution
-----------------------

A config flit at the head of the ingress FIFO waits until stage A has no batch in progress
and stages B to D and the delayed position write are empty, so that its writes never meet a
segment's write on the counter file's single write port. It then runs in a few cycles,
taking the key store and counter file ports from the scheduler, and stage A takes its next
segment no earlier than the cycle after the config's last write. The point ``D`` counts the
batches whose last segment has passed stage C, which a dropped segment does not. A discarded batch passes stages B to D as one
segment with no memory access, so that it reaches the egress side in order. ``KEY_INSTALL`` writes the key row and the parameter row and the two counter rows.
``CTR_SEED`` writes the counter rows. ``EPOCH_LEN`` reads the parameter row and writes it
back with the new length. Its response goes into the in-order egress stream.

Top details
-----------

- The ingress FIFO is seven clock-gated entries and a head register, which is the eighth.
  Reading the head has a cycle of its own, so the 544-bit mux never meets the XOR.
- Every data flit, a discarded one too, takes a keystream row number, so the egress side
  counts rows by itself. The keystream buffers have no read register: a row is read as soon
  as it is present, and the macro holds it on its outputs.
- A batch of n flits enters stage A only when 1 + ceil((n - 1) / 16) segments are free both
  in the egress segment queue and in the job generator's queue (1 for n = 1, 2 for 2 to 17,
  3 for 18 to 33, 4 for 34 to 49 and 5 for 50 to 64 flits), which is its worst case with
  epochs of 16 flits or more, so the scheduler never stops inside a batch. Without this, a config flit
  at the head of the ingress FIFO waiting for a batch boundary and a scheduler stopped inside
  a batch for a resource that frees only when flits behind the config leave would wait for
  each other. Keystream rows are not reserved by the scheduler: each data job waits in the job
  generator until the flit 64 places before it has left egress. The job generator's four queue
  entries and its data register hold a 64-flit batch's five segments. A 64-flit batch waits at
  stage A until the job generator has issued the last job of the batch before it, which
  at the sustained rate is long before its own first flit is due, so back-to-back 64-flit
  batches leave egress without a bubble.
- A batch also enters stage A only while at most 96 flits, its own included, are scheduled
  and not yet left egress. This bounds a context's in-flight count (those flits, at most 8 in
  GHASH and 2 masks) below the 128 of its 7-bit counter, and the MACs out below 16 (at most
  7 epoch ends among 96 flits and 2 epochs with a mask in GHASH). Flit sequence numbers in the
  scheduler and the job generator are 10 bits wide, so the row check never wraps.
- The egress side keeps a segment queue of 12 entries and a MAC queue of 6.
- Signals between the front end and the back end leave from registers, because the two are
  about 250 um apart. The segment queue entry leaves stage D through a register and reaches
  the queue a cycle later. The egress side reports each freed keystream row and queue entry
  through a register at each end, so the scheduler can reuse them two cycles later. MAC
  returns reach the flags in the same way, and the egress side reads the mask-ready flags
  from a copy a cycle old. A flag is cleared only by its epoch's MAC, which returns at least
  an epoch ahead of the flit that needs the next mask of that parity, or by a preparation,
  which finds the context idle, so the old copy never lets a flit leave without its mask.
  The top asserts this. A config flit's kind, LD, op, tag and lengths are copied from the
  head register into the configuration unit in every idle cycle, and the copy of the cycle
  that starts a config holds until it ends. The segment queue, the egress side and the MAC
  queue take the reset from a register of their own.
- GHASH is fed block 0 from the XOR, blocks 1 and 2 from the egress register, and block 3
  from a 128-bit holding register.
- A segment found exhausted at stage C turns the rest of its batch into a discard at once,
  which gives the same segments as dropping it and letting stage A discard it. With a switch
  pending it is dropped and restarted instead.
- Job tags: a data job carries its keystream row in ``[5:0]``. A key job carries ``[15] = 1``,
  ``[14]`` mask, ``[7]`` preparation, ``[6]`` parity and ``[4:0]`` context.
- The ports open 16 cycles after the internal reset ends, so the first credit reaches the pin
  in cycle 19 after ``rst_n`` rises, or cycle 20 when the synchronizer takes the rise a cycle
  late.
- Counting the RTL's registers from the descriptor's transfer to the KSB write gives 26
  cycles on an idle block, against the 41-cycle lead. The bench's workload run, which sends
  every first flit exactly 41 cycles after its descriptor, has no late flit.

Memories
--------

===========  =================  =====  ===============================================================  ===================================
instance     macro              level  rows                                                             accesses
===========  =================  =====  ===============================================================  ===================================
u_key_store  fakeram7_64x256    top    0-31 keys, 32-63 IV fixed field [31:0] and epoch length [47:32]  2 reads a segment
u_counters   fakeregfile_64x64  top    0-31 invocation counters, 32-63 epoch position [15:0]            2 reads and 2 writes a segment
u_ksb_a      fakeram7_64x256    top    keystream of lanes 0 and 1, row = flit sequence number mod 64    1 write and 1 read a flit
u_ksb_b      fakeram7_64x256    top    keystream of lanes 2 and 3                                       1 write and 1 read a flit
u_hpow       fakeram7_64x256    GHASH  2ctx: {H^3, H^2}, 2ctx+1: {H^5, H^4}                             2 reads a flit
u_phash      fakeram7_64x256    GHASH  2ctx: {L*H, Z}, 2ctx+1: {mask 1, mask 0}                         1 read and 1 write a flit, 2 a mask
===========  =================  =====  ===============================================================  ===================================

GHASH launches a flit only at phase 0 of a 4-cycle frame, so every memory access has its own
phase and nothing is arbitrated: ``u_hpow`` reads at phases 0 and 1, ``u_phash`` reads
``Z`` at phase 0, writes it at phase 1, and reads or merges a mask at phases 2 and 3. A mask
merge waits for a frame whose flit reads no mask. A flit of the context that folded in the
previous frame waits one frame and is then served by the fold-register bypass.

The 64x256 macros are single-ported with no write mask, so a row is always written whole.
A lane result cannot wait, so a keystream write wins over a read, which moves one cycle.
The SRAM read is 218 ps clock to output, 240 ps with the 10% derate of a typical-only view.

Budgets
-------

Throughput
~~~~~~~~~~

The goal is one flit every 4 cycles (16.96 GB/s) with 1-flit batches and an LD change at
every batch, which the workload run measures as cycles per 1,000 data flits at egress (at most
4,000).

=================  =======================================  ====================================
resource           capacity per 4 cycles                    demand per 4 cycles
=================  =======================================  ====================================
lanes, 4 units     1.14 blocks a lane (one per 3.5 cycles)  1 data job, plus 1/E mask job
lanes, 5 units     1.33 blocks a lane (one per 3 cycles)    1 data job, plus 1/E mask job
broadcast bus      2 jobs (2 beats each)                    1 + 1/E
scheduler          2 segments                               at most 2 (a batch crossing an
                                                            epoch end)
counter file       4 reads and 4 writes                     2 reads and 2 writes a segment
GHASH multiplier   4 blocks                                 4 blocks, no bubble
KSB port           4 accesses                               2
egress             4 flits                                  1, plus 1/E MAC flits and responses
=================  =======================================  ====================================

At E = 16 and 4 units the masks use 0.0625 of the 0.14 spare lane slots, which leaves room
for the three preparation jobs of a key install. The lanes reach that capacity only if their
credit loop keeps up. A lane returns its credit the cycle after a job enters its ring, and
the job generator issues in the cycle the credit arrives, so a credit comes back 6 cycles
after its job was issued, or 7 when the job waits a cycle for a ring port. Two credits then
carry two jobs every 7 cycles, which is the ring's own rate.

GHASH has no spare slot, so its fold, the length block, context changes and same-context
segments are free of bubbles. A hash key job takes five multiplies over 15 cycles for ``H^2``
to ``H^5`` and ``L * H``. With the drain of the flit in flight and the merges of the two
masks, a preparation stops the GHASH input for about 27 cycles in all, in stops of up to 19
cycles. Under the sustained load every later flit stays that much later until the load
pauses, because GHASH cannot catch up. This happens only during a preparation.

Job priority
~~~~~~~~~~~~

A data job is urgent while its flit is fewer than 10 flits ahead of the oldest flit that has
not left egress. Its keystream takes about 24 cycles from issue to the KSB write, so 10 flits
(40 cycles at the sustained rate) leave room for a key job or two ahead of it. The job
generator issues, in this order:

1. an urgent data job, so that the keystream keeps its lead;
2. a hash key or tag mask job;
3. any other data job whose keystream row is free.

A data job runs ahead of its flit at the lanes' spare rate until it is 64 flits ahead, so a
key job waits behind urgent data jobs only while the scheduler has no later segment, which
leaves lane slots free. Stage A of the scheduler takes a preparation's jobs ahead of
segments, which costs a segment at most a 2-cycle slot each, and other masks in slots that no
segment wants. A preparation takes about 80 cycles from its config flit's execution under
the bench's loads, below the 200 cycles that the interface note allows.

Keystream latency
~~~~~~~~~~~~~~~~~

Cycles from the descriptor's transfer to the KSB write, estimated for the plan; the measured
figures replace these in the run records.

==============================================  =======  =======
stage                                           4 units  5 units
==============================================  =======  =======
pin register, descriptor queue                  2        2
scheduler stages A to D                         4        4
job generator, two beats, band register         3        3
lane pin register, input queue, AddRoundKey     2        2
wait for a free ring slot (one mask job ahead)  up to 7  up to 8
14 rounds                                       14       15
lane output queue, two beats, return register   4        4
KSB write                                       1        1
total                                           37       39
==============================================  =======  =======

The 41-cycle lead leaves 2 to 4 cycles for queueing behind earlier segments at the sustained
rate.

Cycle
~~~~~

943 ps less 28 ps of setup uncertainty, the scan flop's clock to output and setup (about
110 ps with derates) and the 5% derate leaves about 745 ps of logic. An AES round (S-box,
MixColumns, AddRoundKey and the ring mux) must close in one cycle, because two stages a round
would break the 41-cycle lead. It is the lanes' longest path, so the S-box form is chosen for
depth. The counter advance is the register file read (240 ps derated), a 5-bit compare, a
64-bit increment and a mux. No level may use SLVT cells for more than 32% of its cells.

Partition ports
~~~~~~~~~~~~~~~

Partitions register every input at the pin and drive every output from a flop. Their port
budgets give the top 60% of the period outside the partition (566 ps), which leaves the
partition about 330 ps between its pin and its pin register.

Floorplan
---------

::

   north edge                  ECO egress pins: east half, straight up from the XOR column
   +-------------+---------------------+-------+------------+-------+
   | front end   |      u_ghash        | KSB-A |  XOR and   | KSB-B |
   | key store   |   (pins on south)   |  MY   |  egress    |  R0   |
   | counters    |                     |       |  column    |       |
   | scheduler   |                     |       |            |       |   east edge:
   +-------------+---------------------+-------+------------+-------+   egress pins
   | band: ingress FIFO, broadcast beats, keystream return, flit bus |
   +---------------+---------------+---------------+----------------+
   |   u_lane0     |   u_lane1     |   u_lane2     |   u_lane3      |
   |   MX          |   MX          |   MX          |   MX           |
   +---------------+---------------+---------------+----------------+
   west edge: ingress, descriptors, clk, rst_n, scan_en, scan ports of the top, u_lane0,
   u_lane1 and u_ghash; east edge, below egress: scan ports of u_lane2 and u_lane3

- The top's own cells sit in three regions: the front end (north-west), the band (west edge
  to east edge) and the back end (north-east, the XOR column between the two keystream
  buffers). The band's region ends 12 um below the hard blocks north of it. Repair buffers
  that legalization moves off ``u_ghash`` land in that strip, under GHASH's pins, which the
  band's own cells had filled before (runs T13, C8 and R3). Logic joins the region of the
  flops that it feeds; a gate with loads in a region that also feeds it gets a copy there, so
  that no path crosses the die twice (runs C10 and C11).
- The lanes' pins are on the edge that faces the band, and the lanes are mirrored (MX) so that
  edge is to the north. GHASH has its pins on its south edge, toward the band and close to the
  back end.
- ``u_ksb_a`` (MY) and ``u_ksb_b`` (R0) face each other across the XOR column, so no bus
  crosses a keystream buffer. ``u_key_store`` and ``u_counters`` are in the front end with
  their pins toward the scheduler. Macros are R0 or MY only, on the placement grid, with room
  for about five hold buffers at each input pin.
- Gaps between hard blocks are channels of at most 10 um.
- Partitions route on M1 to M6, the top on M1 to M7, and M7 crosses the partitions.

Band crossing wires
~~~~~~~~~~~~~~~~~~~

Horizontal wires run on M2, M4 and M6 (pitches 36, 48 and 64 nm). M4 and M6 give 36.5 tracks
per micron of band height, and we count M2 at a quarter of its tracks because the cells use
it. The busiest cut is at the east edge of ``u_ghash``, where every bus between the west and
the back end crosses.

====================================  =====  ========================
bus                                   wires  crosses
====================================  =====  ========================
plaintext, ingress FIFO to the XOR    545    every cut
broadcast to lanes 2 and 3            202    cuts west of u_lane3
keystream return, lanes 0 to 2        210    cuts east of each lane
ciphertext to GHASH, with its tags    139    the east edge of u_ghash
hash keys and masks to GHASH          154    the east edge of u_ghash
MAC, done and key reports from GHASH  122    the east edge of u_ghash
credits and small control             20     most cuts
total at the busiest cut              1,390
====================================  =====  ========================

At 60% track use the band needs about 2,300 tracks. With M4 and M6 and a quarter of M2, that
is 43.4 tracks per micron, so the band must be at least 53.5 um high.

Derived sizes
~~~~~~~~~~~~~

The outline is set by the partitions, whose placed abstracts are much larger than the plan's
first estimates, because a lane's 80 S-boxes are flat tables (chosen for depth, about 600
cells each).

=====================  ===============  =================
size                   first estimate   placed abstracts
=====================  ===============  =================
cipher_lane (um)       68 x 77          101.63 x 114.75
ghash_unit (um)        135 x 84         151.52 x 94.77
band height (um)       53.5             65.34
die (um)               300 x 200        415.69 x 277.02
hard blocks (um2)      37,186           65,910
=====================  ===============  =================

- The row of four mirrored lanes, with three channels of about 2.2 um, sets the die's width.
  The 1.5:1 rule then sets the height, and the 11.9 um left over after the lane row, the band's
  53.5 um and the north row go to the band, which is 65.3 um high.
- The top's own cells (about 7,200 um2 placed) fill 13% of what the hard blocks leave, so the
  top's logic does not size the die.
- Channels between hard blocks are 2.1 to 2.2 um, within the 10 um limit, and the XOR column
  between the keystream buffers is 50 um wide.

The figures are from the top's floorplan run (runs/biotite_ide_floorplan.rst), and are fixed as
the outline goal at RTL freeze.

Clock, power and test
---------------------

- The clock enters at the west edge on the band, and the top's trunk runs along the band.
  Each partition builds its own tree, and the top balances its registers and the SRAM clock
  pins to the partitions' clock latency from their Liberty views. The partitions' clock pins
  are off the net while the tree builder runs, and are then fed from the port over buffers of
  their own (a trunk along the band, a spoke and a buffer beside each pin), with delay buffers
  that line them up and a delay at the root of the top's tree that matches the partitions'
  feed and view latency. Since the routed clock nets do not follow the placement's wire
  estimate, the levelling and the line-up run again on the global route's parasitics, before
  the repair there, with delay buffers only. Flat timing across the hierarchy is checked by a
  script of our own.
- Clock gates (``clock_gate``, test enable on ``scan_en``) gate the lane slots' key windows,
  the ingress FIFO entries, the KSB read registers and the GHASH context registers.
- Partitions build their grid on M1 to M6 and have M6 supply pins. The top adds M7 straps over
  the partitions, and an M8 and M9 mesh fed at bump positions, which the power analysis uses as
  its sources.
- The 2.5% IR drop limit of each rail is shared as 1.8% at the top and 0.7% inside each
  partition, because the drops add. SRAM power for the analysis is 6 mW for each 64x256 and
  3 mW for the 64x64.
- Full scan on every flop except the reset synchronizer. Chains stay within one level, at
  most about 600 flops each (top 22 chains, each lane 6, GHASH 10), stitched by location. In
  the top each chain then takes its flops one clock net at a time, so that neighbours on a
  chain sit behind the same clock gate and their shift paths need few hold buffers. A shift
  simulation flushes every chain.

ECO revision north
------------------

The chip places the link layer north of the block, so the revision ``north`` moves the egress
channel to the north edge and tightens the flit budgets. It is made by a script
(eco/north/north.tcl) on the delivered base top, which is the base's timing ECO, and the
partitions, the clock tree and the RTL stay as signed off.

=====================================================  ===========  ==========================
item                                                   base         ``north``
=====================================================  ===========  ==========================
``ing_valid``, ``ing_data`` input delay                425 ps       515 ps
``egr_valid``, ``egr_data`` output delay               375 ps       470 ps
``egr_valid``, ``egr_data``, ``egr_credit`` pins       east edge    north edge, east half
=====================================================  ===========  ==========================

Pins
~~~~

- The 546 egress pins (545 outputs and ``egr_credit``) go on the north edge between ``u_ghash``
  and the east corner, from x = 292.4 um to x = 414.8 um. The east half of the edge starts at
  x = 207.8 um, but the part above ``u_ghash`` is not used: GHASH's abstract blocks M1 to M6
  up to 1.08 um from the edge, and the top routes on M7 at most, so a pin there could reach
  the egress logic only by an M7 run of 95 um past GHASH.
- North pins take the vertical layers, alternately M5 and M7, in bus order from west to east
  (``egr_valid``, ``egr_data[0]`` to ``egr_data[543]``, ``egr_credit``), 0.224 um apart on
  average. M5 pins are 0.024 um wide and M7 pins 0.032 um. A pin goes on the free track of
  its layer nearest its place in the span, at least four tracks from the last pin on that
  layer and 0.2 um clear of the supply wires (M5 pairs of 0.312 um and M7 straps of 0.544 um,
  each every 5.4 um; the spacing rule to them is 0.072 um). That leaves more than 740 slots
  for 546 pins. The placed pins are checked against the supply wires, since ``place_pin``
  snaps to a track.
- The strip between the keystream buffers' north edge (y = 228 um) and the die's edge is
  cell rows at 9.7% cells, so the output buffers fit beside their pins.

Egress budget
~~~~~~~~~~~~~

Each egress data bit leaves a back-end flop (``SDFHx1``, whose QN feeds an ``INVx1``, or an
``INVx2`` on 19 bits) at x = 335.5 to 374.2 um and y = 182 to 258 um, and goes through a
``BUFx2`` output buffer beside its pin. The budget counts from the mean clock arrival at the
registers, so a path has 943 - 470 - 28 = 445 ps from there, less the 5% derate. R6 at SS
gives the worst egress path +180.1 ps against the base's 375 ps: 661.3 ps clock at the flop,
108.6 ps to QN, 151.1 ps in the ``INVx1`` that drives the wire to the east edge, and 88.1 ps in
the output buffer. The same path has +85.1 ps at 470 ps.

- The new pins are 56 to 160 um from the inverters (median 98 um). An M5 wire of 150 um is
  2.9 kOhm and 26 fF in the platform's RC, about 40 ps of wire delay at SS, and it adds about
  60 ps in an ``INVx1``.
- 69 of the paths carry 129 repair buffers toward the east edge. Left in place they read
  about -21 ps at SS, so the script removes them.
- The script moves each output buffer beside its new pin, and repair then sizes the inverters
  and buffers the new nets where they are over a limit. On placement estimates this read about
  +110 ps at SS with the repeaters moved onto the new line and the inverters upsized.
- The flops stay where they are, so the clock tree and the chain order are untouched. The
  inverters' new sizes reroute 526 scan links (QN to SI), so scan shift of the revision's
  netlist is part of its checks.
- ``egr_credit`` enters through a ``BUFx2`` at (383, 165) um, a second buffer, a hold buffer and
  an AND2 to the credit flop at (343.6, 218.6) um. It had +145.8 ps at its unchanged 380 ps
  budget and about +80 ps with its first buffer moved to the north pin; hold at FF is +38.8 ps.
- Egress hold at FF is +62.3 ps on R6 and about +51 ps after the change.

Ingress budget
~~~~~~~~~~~~~~

The ingress pins stay on the west edge. 215 ingress paths pass two ``HB4xp67`` hold buffers
and 330 pass one (124 and 119 ps at SS on the worst path), with a ``BUFx2``, to a pin register
whose clock arrives 89 ps before the mean. R6 gives the worst ingress path +94.6 ps at 425 ps,
so it keeps +4.6 ps at 515 ps, and six paths are under +20 ps (57 to 69 ps of hold at FF).
Hold at FF is +8.4 ps at worst and +40.8 ps at the median over the ingress paths, so hold
buffers are not removed by rule: the script takes one buffer out of each two-buffer path that
is under the setup margin (10 ps), and hold repair then restores 10 ps at SS, TT and FF.

Route
~~~~~

The revision uses the route method of the base's timing ECO (flow/lib/eco.tcl and
flow/lib/eco_rounds.sh). Pins and cells are moved and the repeaters removed first, the moved
cells are legalized with every other cell locked, and all nets are routed globally again,
because a pin moved by ``place_pin`` does not mark its net for an incremental route. Repair
then runs inside an incremental route. The wires of every net whose pins changed or moved are
destroyed, together with those of the cells beside a changed cell in its row. The nets that
keep their wires take the base's guides again and are held as special nets, whose shapes the
detailed router treats as fixed, while it routes the rest on eight threads. The route runs in
rounds of 17 passes. Each later round releases the nets that the last round's markers name
and those with a wire within 0.25 um of a marker (2.0 um after the second round), held ones
included, and holds every other net, so that a marker against a held wire can still be cleared.
A released net keeps its wire and its guides, and the router rips up only what stands in a
marker.

Count
~~~~~

=====================================================  ============
change                                                 cells
=====================================================  ============
output buffers moved to the north pins                 545
``egr_credit``'s first buffer moved                    1
egress repeaters removed                               129
inverters sized by repair                              up to 545
ingress hold buffers removed                           about 6
repair buffers added (estimate)                        200
=====================================================  ============

That is about 1,430 cells. R6 has 209,278 instances, of which 155,243 are fill and decap cells
and 5,352 are taps, which leaves 48,683 placed cells: the changes are 2.9% of those and 0.7%
of all instances, against the 10% allowed. Fill is taken out and put back by the same filler
placement, which names each cell by its row and site, so unchanged gaps get the same cells;
about 4,400 fill cells in the north strip may still change. The project's count takes the
[frozen] figures of the revision's sign-off against all of the base's instances, fill
included, and fails above 10%.
