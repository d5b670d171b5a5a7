Config wait behind a preparation
================================

A config flit starts only when the previous preparation's three jobs have been handed out
(``start`` in rtl/config_unit.sv needs ``prep_jobs == 0``). Those jobs leave stage A one at a
time, each after the job generator has issued the one before, and the job generator issues
urgent data jobs first. A config flit right behind a KEY_INSTALL that starts a preparation
therefore waits for the batches in progress as well as for the next batch boundary. The
interface note's Configuration section did not give this wait. We measured it on the RTL of
5408039 (unchanged at 3d14b28) with the driver in runs/config_wait/, which reuses the
sign-off bench's reference, scoreboard and stimulus packages and checks every egress flit and
every response. ``runs/config_wait/run.sh .`` builds it with Verilator and runs its 316
simulations four at a time in about 4.5 minutes.

The figure is the gap from the install's response to the response of the config right behind
it (STATUS, KEY_INSTALL, CTR_SEED or EPOCH_LEN to another LD; they differ by a cycle or two),
over install points from 16 cycles before a batch descriptor to the batch's last flit.

=========================================================  =======  =====
case                                                       cases    worst
=========================================================  =======  =====
idle block, one 1-flit batch                                   520     20
idle block, one batch of 16 to 64 flits, E = 16 or 64        3,120     49
long-batch loads (B = 1 to 64, E = 16 or 64, 2 or 16 LDs)    9,504     32
two batches, 10 flits then 60 or 64 flits of E = 16          1,680     62
two batches, other sizes                                    16,380     58
random traffic, four seeds                                  12,000     55
=========================================================  =======  =====

The worst case, 62 cycles, is an idle block that gets a 10-flit batch and then a 64-flit batch
of five segments, with the install 9 cycles before the first descriptor. The second
preparation job waits behind the first batch's ten urgent data jobs (about 32 cycles at the
lane credit rate), the third is taken in the same cycles as the second batch, and the follower
then waits for that batch's boundary (about 13 cycles). The reference points of an idle block
match the interface note: a STATUS is answered 8 cycles after it arrives, and with a 64-flit
batch of LD 2 whose descriptor transfers beside a KEY_INSTALL for LD 6, the install is
answered 11 cycles and the STATUS behind it 55 cycles after the descriptor. A STATUS behind a
64-flit batch alone was answered 12 to 24 cycles after it arrived.

Sustained load
--------------

The stream is the sign-off bench's install run: 3,000 1-flit batches on 15 LDs, a descriptor
every 4 cycles, each flit 41 cycles after its descriptor, a KEY_INSTALL after flit N and a
KEY_SWITCH 300 flits later (at flit 600 for N below 600). The window is the worst 1,000
flits, in cycles; the latency is the worst data flit's, from ingress to egress.

=====================  ==================  ==================  ==================
install after flit     install alone       STATUS behind it    KEY_INSTALL behind
=====================  ==================  ==================  ==================
100 to 450, 900, 2500  4,032 (32 cycles)   4,048 (48)          4,068 (68)
302 to 306, 1500       4,032 (32)          4,052 (52)          4,072 (72)
599                    4,039 (44)          4,043 (48)          4,063 (68)
=====================  ==================  ==================  ==================

The install is answered 13 cycles after it arrives and the config behind it 29 to 33 cycles
after it arrives. At install point 599 the KEY_SWITCH at flit 600 is itself a config right
behind the install. The sign-off bench, unchanged, shows the same: its ``+test=install`` with
``+install_after=598`` gives 4,035 and with ``+install_after=599`` gives 4,039, against its
limit of 4,032, while 580 and 590 to 597 pass. The bench's runs in CI and sign-off use the
install point 300.

Not run: egress credit back-pressure, gate-level netlists.
