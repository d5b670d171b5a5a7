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
