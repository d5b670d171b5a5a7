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
