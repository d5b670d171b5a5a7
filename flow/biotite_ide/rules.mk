# TOP LEVEL
# Read after the root Makefile, whose orfs, stamp, results and top synthesis it uses. The top
# runs on eight threads and places the partitions as hard macros from their abstracts.
top := biotite_ide
top_orfs = $(call orfs,$(top)) NUM_CORES=8

$(eval $(call stamp,$(top),floorplan,$(addprefix flow/biotite_ide/,outline.tcl floorplan.tcl \
  regions.tcl pdn.tcl bumps.tcl) flow/lib/scan_swap.tcl))
$(eval $(call stamp,$(top),place,flow/lib/scan_stitch.tcl flow/biotite_ide/scan_stitch.tcl \
  flow/biotite_ide/drop_regions.tcl))

$(BUILD)/$(top)/floorplan.done: $(BUILD)/$(top)/synth.done $(BUILD)/$(top)/floorplan.inputs
	$(top_orfs) do-floorplan
	$(top_orfs) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=floorplan
	touch $@

$(BUILD)/$(top)/global_place.done: $(BUILD)/$(top)/floorplan.done $(BUILD)/$(top)/place.inputs
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(top_orfs) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=global_place
	touch $@

$(BUILD)/$(top)/place.done: $(BUILD)/$(top)/global_place.done
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(call results,$(top))/3_6_place_repair_timing.odb $(call results,$(top))/3_place.odb
	$(top_orfs) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=place
	touch $@

# The congestion picture is drawn by KLayout from the placement's boxes and the route's
# overflow tiles, because the GUI here fills no heat map without a window.
$(BUILD)/$(top)/global_route.done: $(BUILD)/$(top)/place.done flow/biotite_ide/global_route.tcl \
  flow/biotite_ide/congestion_picture.py
	$(top_orfs) do-script SCRIPT=$(CURDIR)/flow/biotite_ide/global_route.tcl
	$(top_orfs) do-script SCRIPT=$(CURDIR)/flow/lib/picture.tcl PICTURE_ODB=3_place.odb \
	  PICTURE_BOXES=$(CURDIR)/$(BUILD)/$(top)/place.boxes
	klayout -zz -r flow/biotite_ide/congestion_picture.py -rd boxes=$(BUILD)/$(top)/place.boxes \
	  -rd report=$(BUILD)/$(top)/reports/asap7/$(top)/base/congestion_place.rpt \
	  -rd out=$(BUILD)/$(top)/congestion.png
	touch $@

.PHONY: floorplan-$(top) global-place-$(top) place-$(top) global-route-$(top)
floorplan-$(top): $(BUILD)/$(top)/floorplan.done
global-place-$(top): $(BUILD)/$(top)/global_place.done
place-$(top): $(BUILD)/$(top)/place.done
global-route-$(top): $(BUILD)/$(top)/global_route.done

# CLOCK TREE AND ROUTING
# Settings from the tree on, the routed partitions' views among them, stand in back_end.mk,
# which includes config.mk. config.mk is in the synthesis stamp, so a setting added there would
# rebuild the top from synthesis. Routing reads back_end.mk through flow/lib/route.mk, as the
# partitions read their config.mk.
top_back_end = $(top_orfs) DESIGN_CONFIG=$(CURDIR)/flow/biotite_ide/back_end.mk
top_route = $(call orfs_route,$(top)) NUM_CORES=8 BLOCK_CONFIG=$(CURDIR)/flow/biotite_ide/back_end.mk

$(eval $(call stamp,$(top),cts,$(addprefix flow/biotite_ide/,clock.tcl post_cts.tcl tree_balance.tcl partition_clock.tcl clock_lib.tcl back_end.mk) flow/lib/post_cts.tcl))
$(eval $(call stamp,$(top),route,flow/lib/route.mk flow/lib/supplies.tcl flow/lib/clock_hold.tcl $(addprefix flow/biotite_ide/,pre_grt.tcl grt_balance.tcl clock_lib.tcl partition_captures.tcl)))
$(eval $(call stamp,$(top),final,flow/lib/final.tcl flow/biotite_ide/final.tcl flow/biotite_ide/unique_names.tcl flow/biotite_ide/vt_slew.tcl flow/lib/vt_swap.tcl flow/lib/vt_footprint.tcl))

$(BUILD)/$(top)/cts.done: $(BUILD)/$(top)/place.done $(BUILD)/$(top)/cts.inputs \
  $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views.done)
	$(top_back_end) do-4_1_cts do-4_cts
	$(top_back_end) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=cts
	touch $@

$(BUILD)/$(top)/grt.done: $(BUILD)/$(top)/cts.done $(BUILD)/$(top)/route.inputs
	$(top_route) do-5_1_grt
	$(top_back_end) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=grt
	touch $@

# The top's detailed route stops after 40 iterations. R2 (eight threads, beside other runs)
# came down to one marker in its 32nd, 2 h 44 min into the route; the 33rd to the 42nd took
# three minutes in all, and then each stubborn-tiles iteration took half an hour or more with
# that one marker left. A marker left is the routing check's to judge. The route runs on 14
# threads: it comes after both partitions are built and runs alone, and at eight threads each
# of R3's first iterations took 22 to 37 minutes.
$(BUILD)/$(top)/route.done: $(BUILD)/$(top)/grt.done
	$(top_route) NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=40 do-5_2_route
	$(top_back_end) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=route
	touch $@

$(BUILD)/$(top)/fill.done: $(BUILD)/$(top)/route.done
	$(top_route) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	touch $@

# The layout merges the partitions' routed layouts, so it waits for them. The final steps take
# a flow variant, so that the timing ECO below finishes its layout in the same way. The final
# constraints are those of the filled database (the engine's own step copies the routed
# stage's, which a timing ECO's variant does not have; E13 stopped there).
define top_finish
	$(top_route) FLOW_VARIANT=$(1) do-script SCRIPT=$(CURDIR)/flow/biotite_ide/unique_names.tcl
	$(top_route) FLOW_VARIANT=$(1) VT_SWAP_MARGIN=15 do-script SCRIPT=$(CURDIR)/flow/lib/vt_swap.tcl
	$(top_route) FLOW_VARIANT=$(1) do-script SCRIPT=$(CURDIR)/flow/biotite_ide/vt_slew.tcl
	cp $(BUILD)/$(top)/results/asap7/$(top)/$(1)/6_1_fill.sdc $(BUILD)/$(top)/results/asap7/$(top)/$(1)/6_final.sdc
	$(top_route) FLOW_VARIANT=$(1) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/biotite_ide/final.tcl \
	  do-6_report do-gds
	$(top_back_end) FLOW_VARIANT=$(1) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=final
endef

$(BUILD)/$(top)/final.done: $(BUILD)/$(top)/fill.done $(BUILD)/$(top)/final.inputs \
  $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.done)
	$(call top_finish,base)
	touch $@

# TIMING ECO
# The routed top is repaired for hold, slew and capacitance at all three corners and routed
# again incrementally in rounds (flow/lib/eco.tcl, flow/lib/eco_rounds.sh), then finished as
# above. Setup is repaired to 10 ps by sizing alone: the threshold swap of the final steps
# took it to 13.9 ps on R8, and the ECO's own clock changes below took 10.4 ps of that (3.5 ps
# left on u_keystream_return's present register, behind the resized clock driver). The route
# runs on eight threads, so that it repeats. The hold margin is 10 ps: on E13 the route took
# 9.6 ps of it (+0.6 ps at sign-off, on the ingress FIFO's pin registers into its entries), but
# a 15 ps margin changed 1,961 cells in place of 302 and sent 13,012 nets to the route in place
# of 2,208 (E14's first try).
# The tree changes only here: first, the delay buffers above the leaves of late port registers
# are listed at FF (flow/biotite_ide/port_skew.tcl) and bypassed by the repair's script, and
# late port registers that no bypass brings in are moved to a leaf of the same gated clock
# within 40 um whose registers are on time; the driver of a clock net with a pin over its slew
# target (25 ps under the limit, for the slower wire that a rerouted clock net gets) becomes a
# BUFx16f_ASAP7_75t_SL, and a pin still over the target gets a new buffer of that master in front
# of the net's far loads (flow/lib/eco.tcl). The registers below an edited clock net carry 28 ps
# of hold uncertainty in the hold repair (the constraint's 8 ps and 20 ps for E16's 13.5 ps
# shift once its edited clock net was routed again). The
# window is the specification's 5% of the 943 ps period, less 8 ps for the route and repair.
top_eco = $(top_route) FLOW_VARIANT=eco CORNERS="slow typ fast" ECO_SOURCE=base \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 \
  ECO_CLOCK_BYPASS=$(CURDIR)/$(BUILD)/$(top)/results/asap7/$(top)/eco/eco_clock.list \
  ECO_CLOCK_MOVE=$(CURDIR)/$(BUILD)/$(top)/results/asap7/$(top)/eco/eco_clock_move.list \
  ECO_CLOCK_DRIVER=BUFx16f_ASAP7_75t_SL ECO_CLOCK_SLEW_TARGET_PS=295 ECO_CLOCK_EDIT_HOLD_PS=28
top_port_skew = $(top_route) FLOW_VARIANT=eco CORNERS=fast ECO_SOURCE=base \
  ECO_PORT_SKEW_PS=47.15 ECO_PORT_SKEW_MARGIN_PS=8 ECO_PORT_SKEW_REACH_UM=40
$(eval $(call stamp,$(top),eco,flow/lib/eco.tcl flow/lib/clock_hold.tcl $(eco_scripts) flow/lib/supplies.tcl \
  flow/biotite_ide/port_skew.tcl,$(top_eco) $(top_port_skew) $(eco_route_settings)))

$(BUILD)/$(top)/eco.done: $(BUILD)/$(top)/final.done $(BUILD)/$(top)/eco.inputs
	mkdir -p $(BUILD)/$(top)/results/asap7/$(top)/eco
	$(top_port_skew) do-script SCRIPT=$(CURDIR)/flow/biotite_ide/port_skew.tcl
	$(top_eco) do-script SCRIPT=$(CURDIR)/flow/lib/eco.tcl
	$(call eco_hold,$(BUILD)/$(top)/results/asap7/$(top)/eco)
	$(call eco_route,$(BUILD)/$(top)/results/asap7/$(top)/eco,$(top_route) FLOW_VARIANT=eco NUM_CORES=8)
	$(call top_finish,eco)
	touch $@

$(BUILD)/$(top)/final.png: $(BUILD)/$(top)/final.done flow/lib/layout_picture.py
	klayout -zz -r flow/lib/layout_picture.py -rd gds=$(call results,$(top))/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$@

.PHONY: cts-$(top) grt-$(top) route-$(top) fill-$(top) final-$(top) eco-$(top) picture-final-$(top)
cts-$(top): $(BUILD)/$(top)/cts.done
grt-$(top): $(BUILD)/$(top)/grt.done
route-$(top): $(BUILD)/$(top)/route.done
fill-$(top): $(BUILD)/$(top)/fill.done
final-$(top): $(BUILD)/$(top)/final.done
eco-$(top): $(BUILD)/$(top)/eco.done
picture-final-$(top): $(BUILD)/$(top)/final.png

# FLOORPLAN PICTURE
# The final layout's cells are drawn by the placement region that they had at global placement,
# since the flow removes the regions before repair. Its text needs Qt's font database, which
# KLayout sets up with -z and the offscreen platform but not with -zz.
$(BUILD)/$(top)/floor.png: $(BUILD)/$(top)/final.done flow/lib/floor_picture.tcl flow/lib/floor_picture.py
	FLOOR_ODB=$(call results,$(top))/6_final.odb FLOOR_REGIONS_ODB=$(call results,$(top))/3_3_place_gp.odb \
	  FLOOR_BOXES=$(BUILD)/$(top)/floor.boxes openroad -no_init -exit -threads 1 flow/lib/floor_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/lib/floor_picture.py \
	  -rd boxes=$(BUILD)/$(top)/floor.boxes -rd out=$@ \
	  -rd title='biotite_ide final layout (routing and power grid not drawn)'

.PHONY: picture-floor-$(top)
picture-floor-$(top): $(BUILD)/$(top)/floor.png
