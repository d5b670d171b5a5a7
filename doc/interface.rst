Biotite-IDE interface
=====================

Biotite-IDE encrypts and authenticates the transmit stream of one direction of a CXL port with
AES-GCM-256. The link-layer arbiter announces each batch of data flits with a descriptor, then
sends the flits on a credited ingress channel. The block sends each flit out on the egress
channel, in the order it arrived, with its payload encrypted, and adds a MAC flit after the last
data flit of every MAC epoch. Configuration travels in-band as config flits on ingress and is
answered by response flits on egress.

This note is the contract at the ports. Everything a testbench needs to predict every egress
bit is here. Where two requests can meet on one context or resource, the outcome is given, or
the order is stated to be free.

Top ports
---------

All ports are synchronous to ``clk`` except ``rst_n``. Every functional input is registered
at its pin and every functional output comes straight from a flop.

================  ====  =====  ==========================================================
port              dir   width  function
================  ====  =====  ==========================================================
``clk``           in    1      core clock, 943 ps in functional mode, 10 ns in scan shift
``rst_n``         in    1      asynchronous reset, active low, synchronized inside
``desc_valid``    in    1      descriptor valid
``desc_ld``       in    4      logical device (LD) of the batch
``desc_flits``    in    6      flit count of the batch minus one (1 to 64 flits)
``desc_ready``    out   1      the descriptor queue can take a descriptor this cycle
``ing_valid``     in    1      an ingress flit is on ``ing_data`` (uses one credit)
``ing_data``      in    544    ingress flit
``ing_credit``    out   1      one ingress credit returned (a pulse)
``egr_valid``     out   1      an egress flit is on ``egr_data`` (uses one credit)
``egr_data``      out   544    egress flit
``egr_credit``    in    1      one egress credit returned by the receiver (a pulse)
``scan_en``       in    1      scan shift enable, 0 in functional mode
``scan_in``       in    56     scan chain inputs
``scan_out``      out   56     scan chain outputs
================  ====  =====  ==========================================================

A descriptor transfers in a cycle in which ``desc_valid`` and ``desc_ready`` are both high.
``desc_ready`` is registered, so it depends only on earlier cycles.

Scan chains 0 to 21 are the top's own, 22 to 45 are the lanes' (six a lane, ``u_lane0``
first), and 46 to 55 are ``u_ghash``'s ten chains. In functional mode ``scan_in`` is not
read and ``scan_out`` has no meaning.

Reset
-----

``rst_n`` is asynchronous. It enters a two-flop synchronizer, and every other flop of the
block, the partitions included, has a synchronous reset from it. Cycle n after an edge of
``rst_n`` begins at the n-th rising edge of ``clk`` after it. The block's cycles below hold
when the synchronizer takes the edge at the first rising edge. An edge of ``rst_n`` close to
a rising edge may be taken at the next one instead, which delays them by a cycle.

- The minimum reset is ``rst_n`` low for 8 cycles of ``clk`` with the clock running. This
  clears the synchronizer (2 cycles), the partitions' reset registers (1 cycle) and leaves
  margin. A shorter pulse may leave state from before the reset.
- Reset discards everything in flight: descriptors, flits in the ingress FIFO, keystream,
  GHASH state and pending MAC and response flits. Every context becomes invalid, every LD
  selects set A as active, and no switch is pending. Keys, counters and hash state left in
  the memories are never read for an invalid context.
- While the block is in reset, ``desc_ready``, ``ing_credit`` and ``egr_valid`` are low. The
  egress side takes the reset from a register of its own, a cycle after the rest of the top
  (as the partitions do). ``desc_ready`` and ``ing_credit`` are low from cycle 3 after
  ``rst_n`` falls, and ``egr_valid`` from cycle 4.
- Quiet time. After ``rst_n`` rises, the block returns no ingress credit and holds
  ``desc_ready`` low for at least 16 cycles. The receiver on egress must not return an egress
  credit before cycle 16 after ``rst_n`` rises, and the arbiter must be out of reset by then.
  The block's own reset has ended by cycle 3 after ``rst_n`` rises, so every egress credit
  that the receiver sends after the quiet time is counted.
- The block opens its ports 16 cycles after its own reset ends, so the first ingress credit
  reaches the pin in cycle 19 after ``rst_n`` rises.
  The block then pulses ``ing_credit`` once a cycle until it has returned one credit for each
  of its 8 ingress FIFO entries. ``desc_ready`` rises in the same cycle as the first credit.
- The sender on ingress and the block on egress start with zero credits. Both ends of a
  channel are reset together.

Descriptor channel
------------------

A descriptor announces a batch of ``desc_flits + 1`` data flits for LD ``desc_ld``. The
arbiter sends the batch's data flits on ingress after the descriptor, in descriptor order,
and sends the first one at least 41 cycles after the descriptor's transfer. Config flits may
stand anywhere between data flits. The block numbers descriptors from 0 after reset, in
transfer order, modulo 2^32. The queue holds 8 descriptors. Once ``desc_valid`` is high, it
stays high, and ``desc_ld`` and ``desc_flits`` stay unchanged, until the descriptor transfers.

The block has the keystream of a flit ready within 41 cycles of its descriptor under the
sustained load of one flit every 4 cycles with an LD change at every batch. A flit whose
keystream is not ready waits in the ingress FIFO, and the egress stream is still correct.

Ingress channel
---------------

The sender may send a flit only while it holds a credit, and each flit uses one. The block
returns a credit when a flit leaves its 8-entry ingress FIFO. A credit may be used from the
cycle in which its pulse is seen. ``ing_valid`` is a pulse for each flit; there is no ready.

A flit is a 32-bit header ``[543:512]`` and a 512-bit payload ``[511:0]``. The header's top
two bits give its kind.

Ingress data flit (kind 0)
  ``[543:542] = 0``. The rest of the header passes to egress unchanged and is not read. The
  payload is plaintext. The flit belongs to the oldest batch whose data flits have not all
  arrived.

Ingress config flit (kind 1)

  =============  =====================================================
  bits           field
  =============  =====================================================
  ``[543:542]``  1
  ``[541:538]``  LD
  ``[537:534]``  operation (table below)
  ``[533:526]``  request tag, copied into the response
  ``[525:512]``  reserved, ignored
  =============  =====================================================

  ==  ===============  ========================================================
  op  name             payload
  ==  ===============  ========================================================
  1   ``KEY_INSTALL``  ``[255:0]`` key, ``[287:256]`` IV fixed field,
                       ``[303:288]`` epoch length in flits,
                       ``[367:304]`` first invocation counter
  2   ``CTR_SEED``     ``[63:0]`` invocation counter
  3   ``EPOCH_LEN``    ``[15:0]`` epoch length in flits
  4   ``KEY_SWITCH``   none
  5   ``STATUS``       none
  ==  ===============  ========================================================

  Other operation codes are answered with ``BAD_OP``. An ingress flit of kind 2 or 3 is
  handled as a config flit with an unknown operation: it is answered with ``BAD_OP`` at a
  point ``D``, and the response copies its bits ``[541:526]``. Payload bits not listed are
  ignored.

Egress channel
--------------

The block sends a flit only while it holds a credit, and uses one for each flit. The receiver
returns credits by pulsing ``egr_credit``, at most 31 outstanding. ``egr_valid`` is a pulse
for each flit.

Egress data flit (kind 0)
  The ingress header unchanged, and the payload encrypted (see Cryptography).

Egress MAC flit (kind 2)

  =============  ================================================
  bits           field
  =============  ================================================
  ``[543:542]``  2
  ``[541:538]``  LD
  ``[537]``      key set (0 = A, 1 = B)
  ``[536:512]``  0
  ``[95:0]``     MAC of the epoch
  ``[159:96]``   invocation counter of the epoch
  ``[511:160]``  0
  =============  ================================================

Egress response flit (kind 3)

  =============  ===================================================================
  bits           field
  =============  ===================================================================
  ``[543:542]``  3
  ``[541:538]``  LD of the request or of the discarded flit's batch, and for
                 ``SET_START`` the LD that switched
  ``[537:534]``  operation of the request, 0 for a discarded data flit, 6 for
                 ``SET_START``
  ``[533:526]``  request tag (0 for a discarded data flit and for ``SET_START``)
  ``[525:522]``  status (table below)
  ``[521:512]``  0
  ``[31:0]``     descriptor number ``D`` (see Configuration)
  ``[511:32]``   by operation; 0 where nothing is listed
  =============  ===================================================================

  ======  ==============  ======================================================
  status  name            meaning
  ======  ==============  ======================================================
  0       ``OK``          done
  1       ``BUSY``        the context has work in flight or a preparation or a
                          switch pending; nothing changed, the sender may retry
  2       ``USED``        a counter seed for a set that has encrypted data since
                          its key was installed; nothing changed
  3       ``BAD_ARG``     epoch length below 16; nothing changed
  4       ``NO_KEY``      data for an LD with no valid active set, or a switch to
                          a set that was never installed
  5       ``EXHAUSTED``   data for an LD whose active set has used its last
                          invocation counter
  6       ``BAD_OP``      unknown kind or operation
  ======  ==============  ======================================================

  ``STATUS`` payload: ``[32]`` active set, ``[33]`` switch pending, and for set A at
  ``[43:40]`` and set B at ``[47:44]``: bit 0 valid, bit 1 ready, bit 2 used, bit 3 exhausted.

  ``SET_START`` has status ``OK``. Its payload: ``[32]`` the new active set, ``[127:64]`` its invocation counter for
  the first epoch under it. ``D`` is the number of the descriptor whose batch holds the set's
  first flit.

  A discarded data flit's response carries in ``D`` the number of its batch's descriptor.

Egress order
------------

- Every ingress flit gives exactly one egress flit, in ingress order: a data flit gives its
  ciphertext, or a response with ``NO_KEY`` or ``EXHAUSTED`` if it is discarded, and a config
  flit gives its response. So a config flit holds every later data flit until its response
  has left.
- A ``SET_START`` response leaves right before the first data flit encrypted under the new
  set, after everything that came before that flit. Only MAC flits may leave between the two.
- A MAC flit leaves after the last data flit of its epoch. Any number of later flits may
  leave before it. MAC flits leave in the order in which their epochs ended.
- A data flit that ends an epoch may wait until the epoch's tag mask is stored, and any data
  flit may wait for room in GHASH's input queue. These waits change timing only.

Cryptography
------------

A 128-bit block ``B[127:0]`` is the byte string whose first byte is ``B[127:120]``, as in
the AES and GCM standards. Payload block ``i`` (0 to 3) of a flit is ``payload[128i+127:128i]``.

- A context holds a 256-bit key ``K`` (key byte 0 is ``key[255:248]``), a 32-bit IV fixed
  field ``F``, an epoch length ``E`` in flits (16 or more) and a 64-bit invocation counter.
- A MAC epoch is ``E`` data flits of one context, that is ``4E`` blocks, and is one GCM
  invocation with IV ``F || c`` (96 bits), where ``c`` is the epoch's invocation counter.
  ``J0 = F || c || 0x00000001``.
- The flit at position ``p`` of its epoch (0 to ``E-1``) encrypts block ``i`` with the
  counter block ``F || c || (2 + 4p + i)``: ``C = P xor AES-256(K, counter block)``.
- The hash key is ``H = AES-256(K, 0^128)``. ``S = GHASH_H(C_0 .. C_{4E-1} || L)`` with no
  additional authenticated data and ``L = 0^64 || [512E]_64``. The MAC is the top 96 bits
  of ``S xor AES-256(K, J0)``: ``MAC = (S xor E_K(J0))[127:32]``.
- The epoch's first flit uses the invocation counter that the context holds, and the next
  epoch uses one more. The counter never wraps: after an epoch that used ``2^64 - 1`` the
  set is exhausted.
- Flits of a context are counted in epochs across batches. A batch may end inside an epoch,
  and the next batch of the LD continues it.

Contexts
--------

Each of the 16 LDs has two key sets, A and B, so there are 32 contexts. Context number
``{set, LD}`` (set in bit 4) addresses the memories. One set of each LD is active and
encrypts its data; the other is pending and is the one that configuration writes.

State of a context, all cleared by reset:

=============  ================================================================
state          meaning
=============  ================================================================
valid          a ``KEY_INSTALL`` has been accepted since reset
ready          valid, and its hash key and first two tag masks are stored
used           data has been encrypted under it since its last ``KEY_INSTALL``
exhausted      its invocation counter passed ``2^64 - 1``
in flight      it has data flits or tag-mask work scheduled and not finished
=============  ================================================================

For each LD the block keeps the active set and whether a switch is pending.

Configuration
-------------

Config flits are executed in ingress order when they reach the head of the ingress FIFO,
at a point between two batches in the scheduler's order. A config flit waits at the head of
the ingress FIFO for the scheduler's next batch boundary, up to about 25 cycles behind a
64-flit batch, or longer while the batch in progress waits for the preparation of a set that
it switches to, and later flits wait with it. A config flit right behind one that starts a
preparation also waits until the preparation's jobs have left the scheduler, up to about 62
cycles after that one's response, because those jobs are issued after the urgent data jobs of
the batches in progress. ``D`` in the response is the number
of descriptors whose batches the scheduler had completely scheduled at that point, so the
config acts on batches ``D`` and later and not on earlier ones. The scheduler runs ahead of
the data, so batches whose flits follow the config flit on ingress may already be scheduled.

``KEY_INSTALL``, ``CTR_SEED`` and ``EPOCH_LEN`` write the LD's pending set. Each is answered
at once, which means that the outcome does not wait for the config's effect, in this order of
checks:

1. ``BUSY`` if the pending set is in flight, or a switch is pending for the LD, or the set is
   valid but not ready (its last preparation has not finished).
2. ``BAD_ARG`` for an epoch length below 16.
3. ``USED`` for a ``CTR_SEED`` to a set whose used flag is set.
4. ``NO_KEY`` for a ``CTR_SEED`` or ``EPOCH_LEN`` to a set that is not valid.
5. Otherwise ``OK``. ``KEY_INSTALL`` writes key, IV fixed field, epoch length and counter,
   sets valid and clears used and exhausted. ``CTR_SEED`` writes the counter and clears
   exhausted. ``EPOCH_LEN`` writes the epoch length. Each then clears ready and starts a
   preparation: the hash key job and the tag masks of the set's first two epochs. When these
   are stored in GHASH, ready is set.

``KEY_SWITCH`` answers ``NO_KEY`` if the pending set is not valid, ``EXHAUSTED`` if it is
exhausted, ``BUSY`` if a switch is already pending for the LD, and otherwise ``OK`` and marks a switch pending. The switch takes
effect at the first segment of the LD in batch ``D`` or later that starts an epoch. The LD has
no open epoch if its active set is not valid, is exhausted, or ended its last epoch, so then
the switch takes effect with the LD's next batch. At that point the scheduler waits until the
pending set is ready, makes it active, and the old active set becomes pending. A
``SET_START`` response reports the switch on egress.

``STATUS`` answers ``OK`` with the LD's state at the point ``D``. The ready bit may lag by
the time a preparation takes (under 200 cycles), so a testbench reads it only when no
preparation of the set is recent.

Data of an LD is encrypted under its active set when that set is valid and not exhausted,
or when a pending switch takes effect at the batch. Otherwise every data flit of the batch
is discarded and answered by a response with ``NO_KEY`` (set not valid) or ``EXHAUSTED``.
A set that uses its last invocation counter inside a batch discards the rest of the batch
with ``EXHAUSTED``, unless a switch is pending, which then takes effect at that epoch start.

Requests that meet
------------------

Same LD, back to back
  Two batches of one LD scheduled in consecutive cycles continue one epoch: the second's first
  flit takes the next position and, at an epoch end, the next invocation counter. The
  scheduler forwards the counter and position, and GHASH carries its accumulators across.

Alternating LDs (A, B, A)
  Each batch continues its own LD's epoch. The result is the same as with idle time between.

Config against batches already scheduled
  A config acts only on batches numbered ``D`` and later. Batches before ``D`` keep the set,
  key and counters with which they were scheduled, even if their flits follow the config
  flit on ingress.

The key-switch point
  The first epoch start of the LD at batch ``D`` or later. Earlier epochs and the rest of an
  open epoch stay on the old set. ``SET_START`` marks it on egress.

Install into a context with work in flight
  ``BUSY`` with no change. After a switch, the old set is pending and stays in flight until
  its last flit and tag mask are done in GHASH. How long it stays in flight after its last
  data flit has left egress is free, and the sender retries on ``BUSY``.

Counter seed after use
  ``USED`` with no change, because it could repeat a counter block under the same key. Only
  a ``KEY_INSTALL`` clears the used flag.

Epoch length after install
  Allowed while the set is pending and not in flight. It restarts the preparation, so the
  stored ``L * H`` follows the new length before the set can become active.

MAC flit placement
  After its epoch's last data flit, before or after any later flit. Only its order with
  other MAC flits is fixed.

Response order
  Responses leave in ingress order with the data flits, as the egress order rules state.

Egress bursts into GHASH
  A data flit leaves only when GHASH has room for its four blocks. Data flits leave at most one
  every 4 cycles, since GHASH takes a flit's four blocks one a cycle. After an egress stall
  they leave at that rate as credits allow.

Partition ports
---------------

Both partitions have ``clk``, ``rst_n`` (the top's synchronized reset, registered again at
the pin), ``scan_en``, ``scan_in`` and ``scan_out``. Every input is registered at its pin
and every output comes from a flop.

``cipher_lane`` (``u_lane0`` to ``u_lane3``)

================  ====  =====  ==========================================================
port              dir   width  function
================  ====  =====  ==========================================================
``lane_id``       in    2      the lane's number, tied at the top
``bc_valid``      in    1      a broadcast beat is valid
``bc_first``      in    1      the beat is the first of a job
``bc_data``       in    200    beat data
``job_credit``    out   1      a job has left the lane's two-entry input queue (a pulse)
``ks_valid``      out   1      a result beat is valid
``ks_last``       out   1      the beat is the second of a result
``ks_data``       out   64     result beat: ``E[127:64]`` first, then ``E[63:0]``
``ks_tag``        out   16     the job's tag, on both beats
``scan_in``       in    6      scan chain inputs
``scan_out``      out   6      scan chain outputs
================  ====  =====  ==========================================================

A job is two beats on consecutive cycles. The word ``W[399:0] = {tag, counter block, key}``
travels as ``W[199:0]`` with ``bc_first`` high, then ``W[399:200]``. The lane computes
``E = AES-256(key, counter block + lane_id)``, where the addition acts on the low 32 bits
modulo 2^32, and returns it with the tag. The top sends a job only while it holds a credit
and starts with two. Results leave in job order. ``ks_last`` is high only together with ``ks_valid``. Between result beats
``ks_data`` and ``ks_tag`` hold the values of the last beat, and only the cycle in which a
reset takes effect may change them.

``ghash_unit`` (``u_ghash``)

================  ====  =====  ==========================================================
port              dir   width  function
================  ====  =====  ==========================================================
``gh_valid``      in    1      a ciphertext block is valid
``gh_block``      in    128    the block; a flit's four blocks come on four consecutive
                               cycles, block 0 first
``gh_ctx``        in    5      context, the same on all four blocks
``gh_first``      in    1      the flit is the first of its epoch
``gh_last``       in    1      the flit is the last of its epoch
``gh_parity``     in    1      tag-mask slot of the epoch (invocation counter bit 0)
``gh_credit``     out   1      room for one more flit in the two-flit input queue (a
                               pulse); the top starts with two credits
``hk_valid``      in    1      a hash key or tag mask is valid (one cycle)
``hk_kind``       in    1      0: hash key ``H``, 1: tag mask ``E_K(J0)``
``hk_ctx``        in    5      context
``hk_parity``     in    1      tag-mask slot
``hk_prep``       in    1      the job belongs to a preparation (echoed)
``hk_len``        in    16     epoch length in flits, for ``L * H`` (hash key only)
``hk_data``       in    128    ``H`` or ``E_K(J0)``
``hk_credit``     out   1      room for one more in the four-entry key queue (a pulse);
                               the top starts with four credits
``mac_valid``     out   1      a MAC is valid
``mac_ctx``       out   5      its context
``mac_data``      out   96     the MAC
``done_valid``    out   1      GHASH has finished with one flit (its state stored or
                               carried, or its MAC out)
``done_ctx``      out   5      the flit's context
``kd_valid``      out   1      a hash key's powers and ``L * H``, or a tag mask, are stored
``kd_ctx``        out   5      context
``kd_kind``       out   1      as ``hk_kind``
``kd_parity``     out   1      as ``hk_parity``
``kd_prep``       out   1      as ``hk_prep``
``scan_in``       in    10     scan chain inputs
``scan_out``      out   10     scan chain outputs
================  ====  =====  ==========================================================

GHASH computes each epoch's ``S`` from its flits in the order they arrive, and its MAC from
the tag mask in the epoch's slot. A tag mask reported by ``kd_valid`` in a cycle is used by
every epoch whose last flit enters the input queue in a later cycle. A hash key job is sent
only for a context with no flit in GHASH, and it stalls the flit input (``gh_credit``) while
the multiplier computes ``H^2`` to ``H^5`` and ``L * H``. MACs leave in the order of their
epochs' last flits.

Between pulses ``mac_ctx`` and ``mac_data`` hold the values of the last ``mac_valid``,
``done_ctx`` that of the last ``done_valid``, and ``kd_ctx``, ``kd_kind``, ``kd_parity`` and
``kd_prep`` those of the last ``kd_valid``. Only the cycle in which a reset takes effect may
change them.
