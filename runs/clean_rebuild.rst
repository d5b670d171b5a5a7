Rebuild from a clean checkout
=============================

We build the partitions again from a fresh worktree of commit 4e5558c, with an empty build
folder, to see whether their signed-off layouts come back from the committed files alone. The
runs use the Makefile's own thread counts (four threads a partition), beside the top's runs of
the same hours.

GHASH (G10)
-----------

``make final-ghash_unit`` ran from synthesis to GDS in the fresh worktree. Every stage report
(synthesis, placement, tree, global route, detailed route, final) equals G9's line for line, and
the final netlist and DEF are the same files:

::

  ba9d53f8b3165c7283d3949636a2e13e  rebuild/.../ghash_unit/base/6_final.v
  ba9d53f8b3165c7283d3949636a2e13e  build/.../ghash_unit/base/6_final.v
  f3485bf25c08b9df1d07579b29f8f2a2  rebuild/.../ghash_unit/base/6_final.def
  f3485bf25c08b9df1d07579b29f8f2a2  build/.../ghash_unit/base/6_final.def

Since the netlist and the layout are the same, G9's sign-off stands for G10, and we did not run
``signoff run`` on it again. The GDS files were not compared byte for byte.

Lane (L14)
----------

``make final-cipher_lane`` ran from synthesis to GDS in the same worktree, 3 h 4 min from start
to end (GHASH took 1 h 52 min). Every stage report equals L13's, the threshold swap picked the
same 363 cells (the swap lists are the same file), and the final netlist and DEF are L13's:

::

  14aa005479194a36040e15f1d73b731a  6_final.v (both builds)
  4176803765852c8739c21e354af8ac2c  6_final.def (both builds)
  785e1acb5d8d52f9e98fbcdc853e383c  vt_swap.list (both builds)

L13's sign-off therefore stands for L14 as well; ``signoff run`` was not run on it again. The
partitions' hand-off views (``make views-*``) and the top were not rebuilt from the clean
checkout.

Second rebuild (G11, L15)
-------------------------

At the start of a later pass the machine's build folder was empty, and both partitions were
built again from the committed files of commit bf7e739 (``make views-cipher_lane`` and ``make
views-ghash_unit`` side by side, four threads each). The final netlists, DEFs and the lane's
swap list have the same checksums as above: GHASH took 1 h 53 min and the lane 3 h 18 min from
synthesis to their views. G9's and L13's sign-offs stood for them at first.

The top's sign-off then asked for a run of each partition's own on the GDS that it merges
(check ``levels``), so ``signoff run signoff/cipher_lane.toml -j 3 --record`` and the same for
``ghash_unit`` judged L15's and G11's layouts on this machine, side by side, with the partitions' files of
d8cd860. Both read SIGNOFF PASS (the lane 25 checks, GHASH 26), with G9's and L13's figures:
setup +15.3 ps and hold +7.1 ps for the lane, +26.5 ps and +4.7 ps for GHASH, 12,246 and 22,846
timed endpoints, so runs/signoff.csv did not change.

Third rebuild: ``make signoff`` from a clean checkout (G12, L17, T20)
-----------------------------------------------------------------------

On a replaced machine (15 cores of a 2.0 GHz Xeon, 48 GB) with an empty build folder, ``make
signoff`` ran from a fresh worktree of be9d932, as a new user would run it. It was stopped
with every other run of the machine at 09:14, 2 h 59 min after its start, and was started again
at 14:22 from a new worktree of the same commit in the same build folder. The stages whose
inputs had not changed were kept. So the figures below are of one build in two pieces, not of
one run.

The first piece (06:15:29 to 09:14, stage ends from the stamps; GHASH and the lane on four
threads each, the top's placement on eight beside them):

================  ======================  ======================  =============
stage             GHASH                   lane                    top
================  ======================  ======================  =============
synthesis         3 min 32 s              7 min 4 s               2 min 36 s
floorplan         2 min 26 s              2 min 28 s              2 min 49 s
global placement  4 min 0 s               11 min 25 s             3 min 28 s
placement         3 min 49 s              6 min 8 s               8 min 54 s
abstracts         1 min 0 s               1 min 29 s
clock tree        3 min 16 s              9 min 36 s
global route      15 min 41 s             30 min 2 s
detailed route    2 h 6 min 43 s          stopped in pass 2
fill              39 s
================  ======================  ======================  =============

GHASH waited 14 minutes for the lane's abstract before its tree, because the script starts
both partitions' builds together. Its router passes took 1 h 56 min 32 s. The lane's first
router pass took 45 min 38 s and left 21,807 markers, and its second had run 55 minutes when it
was stopped. Against L15's stage times (runs/cipher_lane_runtime.rst) this machine is 1.37 to
1.57 times slower: synthesis 7 min 4 s against 4 min 30 s, global placement 11 min 25 s against
8 min 2 s, the tree 9 min 36 s against 6 min 26 s, the global route 30 min 2 s against 21 min
56 s and the first router pass 45 min 38 s against 33 minutes.

The second piece started at 14:22:02. The abstracts ran again (1 min 55 s), because their rule
then compared its script's date, which a fresh worktree makes newer than the stamp, and with
them the top's synthesis and placement (14:24 to 14:46, eight threads). The abstracts and the
partitions' views now follow their scripts' content, as every other stage does, so a fresh
checkout keeps them. The rest kept what the first piece had built:

==========================  =====================  ==============================================
step                        wall                   result
==========================  =====================  ==============================================
GHASH final and views       6 min 41 s             6_final.v ba9d53f8..., 6_final.def f3485bf2...,
                                                   the same files as G9, G10 and G11
GHASH sign-off, 3 threads   35 min                 SIGNOFF PASS, 27 checks; setup +26.5 ps, hold
                                                   +4.7 ps, runs/signoff.csv unchanged
lane detailed route         3 h 46 min             no marker after 8 passes (router 3 h 33 min)
lane fill, final, views     14 min 18 s            6_final.v 14aa0054..., 6_final.def 41768037...,
                                                   vt_swap.list 785e1acb..., as L13 to L15
top synthesis to placement  22 min                 T20: 40,446 cells, 7,219.3 um2, -3.1 ps, TNS
                                                   -19.6 ps, hold +0.5 ps, as T19
==========================  =====================  ==============================================

The lane's router passes took 50 min 25 s, 1 h 5 min 48 s, 55 min 19 s, 31 min 12 s and
then under six minutes each, with 30,031, 5,319, 4,813, 179, 15, 4, 4 and 0 markers. The
second and third passes left L15's 5,319 and 4,813, and the final files are L15's. The second
and third passes ran beside a CI trial and other simulations on up to ten more threads, and the
first beside GHASH's sign-off, the top's placement until 14:46 and simulations on three
threads; it took 1.53 times L15's 33 minutes. The lane's build from synthesis to its views, without the stop, adds
up to 5 h 9 min on this machine, against L15's 3 h 18 min.

Beside the top's tree and global route, ``signoff run signoff/cipher_lane.toml -j 3`` judged
L17 (commit be9d932, out folder of its own, 36 min 54 s): SIGNOFF PASS with 28 checks, setup
+15.3 ps, hold +7.1 ps and 12,246 timed endpoints, L13's figures, which its record check
compared with runs/signoff.csv (15 of 15 items).

The top's tree, global and detailed route (``make fill-biotite_ide``, 14 threads in its
detailed route) started at 18:24:31. Its tree stage ended at 18:46:14 (21 min 43 s) with the
stage report of C11's tree: setup -64.1 ps, hold -82.8 ps, 46,324 cells. The global route
stage, whose repair took 38 minutes of C8's 1 h 18 min, was still running when the session's
runs were stopped, so the rest of the third rebuild (the top's routes, timing ECO, north, the
top's sign-offs and the project's checks on the final layouts) has not run.
