Revision north: runs
====================

N0 is the first session of eco/north/north.tcl on R6, to its repair (doc/plan.rst, section on
the revision north).

N1: the first whole run, on E13
-------------------------------

``make north-biotite_ide`` on the base's ECO layout E13 (scripts of 56487c7, eight threads,
beside E13's sign-off). The script moved the 546 egress pins to the north edge (292.4 to
414.8 um) and their 546 port cells, removed 130 egress repeaters and one ingress hold buffer,
and repaired at the revision's budgets:

==================  ==========================  ==========
figure              E13 at the north budgets    repaired
==================  ==========================  ==========
setup at SS         +7.9 ps                     +14.5 ps
hold                -0.9 ps                     +10.0 ps
slew, capacitance   none                        none
==================  ==========================  ==========

It changed 778 cells of the base's 209,592 instances and sent 2,500 nets to the route. The
route's rounds then stood still:

::

  round 1, passes 0 to 16: 390 39 14 11 11 6 6 6 6 6 6 6 6 6 6 6 6
  rounds 2 to 4: 6 markers throughout (round 3 briefly 10)
  markers: six shorts on M2, among them ks_data[62] against ks_data[63] at (394.5, 141.6) um
  and three new egress nets against nets of u_segment_queue at (323.6 to 335.6, 227.6 to 230.8) um

and the finishing step stopped: "The block has unrouted nets after the ECO." The repair's
report reads ``nets_with_guides 587``, where E13's read 49,953, and after round 1 only 332 of the
2,500 routed nets had a wire (the release holds every routed net that has one), so most of the
revision's nets were never routed for want of guides. The script kept the source's guides for nets that keep their wires and took the rest from a
full global route. Its source is now the ECO's finished layout, on which only the 263 nets of
the last round carry guides (R6, N0's source, had them on all 49,713 routed nets), and the
nets whose wires the script destroys without changing their pins (the neighbours of changed
cells) are not routed again by the incremental global route. From this record on, the script
reads the source's guides from the list that the base ECO's repair wrote for every net
(eco.guides) and gives them to every net that keeps its wires or has none; N2 ran it on
E13 in a variant of its own (six threads, beside E14). Its repair now left guides on 49,994
nets and sent the same 2,500 nets to the route, and round 1 read 39,942 markers after pass 0,
then 6,144, 4,619, 3,639, 3,354, 3,044, 2,852, 2,640, 2,532, 2,447 and 2,169 after pass 10,
when it was stopped to free memory for O1 (runs/biotite_ide_eco.rst). With its nets now routed,
the revision's route is far harder than the base ECO's (5,270 after pass 0): where its markers
lie was not read. Where N1's six shorts came from was not traced. Neither run has a layout.

N3 to N5: the moved nets' guides
--------------------------------

N3 is ``make north-biotite_ide`` on E14, the base's ECO layout of that time (scripts of
6afed47, eight threads). It was stopped ten minutes into its first round, when the ECO check's
scripts changed under it. Its repair database gave the answer to where N2's markers came from.
Of its 2,496 nets to reroute, the 545 from the egress drivers (``INVx1`` and ``INVx2`` at
x = 344 to 376 um, y = 181 to 263 um) to the moved output buffers at y = 275.7 um had guides
that end at the east edge. net1217, for one, has six guide boxes from y = 148.2 to 181.8 um and
x = 365.9 to 413.8 um: the base's own guides (eco.guides). The script ran a full global route
while every net still had its wires, and that route skips a net with wires; the wires of the
changed nets were destroyed only afterwards, and the finishing step then gave every net
without guides the base's ones.

N4 (scripts of 2f4b9b8 with north.tcl changed, eight threads) destroyed those nets' wires
first and started the incremental route without a full one, then marked the nets for it by
disconnecting and connecting one pin. Its repair read +19.3 ps setup and +10.0 ps hold, but
net1217 still had the base's guides, and its first pass stood at 40,212 markers at 60% when
it was stopped. A trial of passes 0 and 1 on its database wrote its markers: 13,078 after
pass 1, 10,929 of them in a 40 by 20 um box (x = 320 to 360 um, y = 180 to 200 um) at the foot
of the channel between ``u_ksb_a`` and ``u_ksb_b``, where the egress nets leave, mostly shorts
on M2 to M6 between egress nets and held nets along the keystream buffers' south edge. A
session on that database showed why: the incremental route routes only nets whose pins move
after it starts, so neither the reconnection nor a move of a cell and back made it route
net1217 (``Routed nets: 0``), while a full ``global_route`` routed exactly the 2,206 nets
without wires (``Routed nets: 2206``, no overflow, 13 s) and gave net1217 16 guide boxes on
M1 to M7 up to y = 275.9 um. A region adjustment of 0.6 on M1 to M3 over the egress area,
tried before that finding, changed nothing (566 against 565 guide boxes of new nets on M2
across the channel's foot).

N5 is ``make north-biotite_ide`` on E14 with that fix (north.tcl destroys the changed nets'
wires, runs a full global route, which routes just those, and then repairs inside an
incremental route; eight threads). Its repair read -4.7 ps setup and +10.0 ps hold, changed
more cells, and sent 6,062 nets to the route (N4: 2,206). The worst setup paths are not egress
paths: they run from ``u_ghash``'s ``scan_out`` pins through three wire buffers to the
``scan_out[50]``, ``[52]`` and ``[53]`` ports in the functional mode (-4.7, +1.7 ps), as read in a
copy of the session that printed its paths. Its first pass ended at 7,336 markers (E14's: 5,270).

N5's rounds, by the router and by the markers that both gcell sizes list
(flow/lib/eco_check_merge.py):

::

  round 1, passes 0 to 16: 7,336 2,129 1,698 613 429 368 325 310 304 293 261 237 206 198 193 153 149
  round 1: 149 by the router, 435 listed at both sizes
  rounds 2 to 6: 0 by the router; 32, 21, 12, 12, 12 listed at both sizes

The route converged to 12 markers and stood there for rounds 5 and 6. All 12 lie against trunk
nets of the clock tree (``clknet_0_u_segment_queue.g_entry[11].entry_clk`` and five others of
``u_segment_queue``, ``u_mac_queue`` and ``u_egress_datapath``) at x = 346 to 360 um,
y = 218 to 238 um, where the egress nets climb out of the channel: corner spacing on M4,
end-of-line keep-outs on M4 and M5. The release leaves the tree's trunk nets (those with a
non-default rule) held, and the other net of each marker is released with its wire kept, so
the router, which counts nothing against a held net, sees nothing to mend. The next step is to
destroy the wire of the other net of a marker that names a held trunk net, so that it is
routed again around the trunk. N5 is on E14, which is no longer the base to deliver (E15 is,
runs/biotite_ide_eco.rst), so north has to run again on E15 in any case.

Trunk nets in the release: two trial rounds on N5
-------------------------------------------------

The router reads a held net's shapes as fixed shapes and counts neither corner spacing nor
end-of-line spacing against them, so N5's last 12 markers, each between a trunk net and a net
beside it, stood for three rounds while the router counted none. Two trial rounds ran on a
copy of N5's sixth round (flow variant ``nfix``, four threads, by hand with the stage's own
scripts), each followed by the check at both gcell sizes:

- T1 (the release of 1193f66): the trunk nets that a marker names are released with their
  wires and rules, and the other net of the marker loses its wire and is routed again from its
  guides. 5 trunk nets released, 6 nets rerouted, 775 nets released in all. The router, which
  now sees the trunks as routed nets, went from 271 markers after pass 0 to 8 after pass 16,
  all of them spacing between a trunk and a clock leaf net at the trunks' double spacing. The
  check at both sizes listed 5 markers, none of them the 8: four between a rerouted net
  (``_14744_``) and a trunk net that was still held, one corner spacing between two signal nets.
- T2: as T1, with every trunk net within the 2.0 um reach of such a marker released as well
  (12 trunks). The router stood at 425, 421 and 422 markers after passes 0 to 2, spacing at the
  trunks' rule against held neighbours that the route cannot move, and the trial was stopped.

T1's rule is the stage's (flow/lib/eco_release.py at 1193f66); T2's was not kept. Under T1 a
marker against a trunk that was still held names that trunk, so the next round frees it.
