FLOW_HOME  ?= /opt/orfs/flow
BUILD      := build
THREADS    := 4
PARTITIONS := cipher_lane ghash_unit
CORNER_VIEWS := slow typ fast
# The partitions' views limit the slew at their inputs, which they are written for
# (flow/lib/view_limits.tcl).
VIEW_INPUT_SLEW_PS := 80

# The platform assigns DONT_USE_CELLS itself, so only the command line can extend it. DFFHQx4
# has no scan twin, so synthesis must map to DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ABC maps for delay and put 43% of the lane in SLVT with 60 ps to spare, so synthesis maps to
# LVT and RVT only. Repair may still choose SLVT where a path needs it.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(if $(2),$(2),$(DONT_USE))'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The top's delivered layout is its timing ECO's flow variant (flow/biotite_ide/rules.mk); the
# checks of final layouts read it there.
TOP_VARIANT   := eco
final_results = $(BUILD)/$(1)/results/asap7/$(1)/$(if $(filter biotite_ide,$(1)),$(TOP_VARIANT),base)

orfs_route = $(call orfs,$(1)) DESIGN_CONFIG=$(CURDIR)/flow/lib/route.mk \
  BLOCK_CONFIG=$(CURDIR)/flow/$(1)/config.mk

.PHONY: all synth-all place-all ci ci-flow floorplan-check-bad clean-% FORCE
all: place-all
synth-all: $(foreach block,$(PARTITIONS),synth-$(block))
place-all: $(foreach block,$(PARTITIONS),place-$(block))

# INPUT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage is redone on a change of content, not of a file's time. Its new copy has a name of its
# own for each shell, so that two make processes that check the same stamp side by side
# (make signoff) cannot see each other's half-written copy and rewrite the stamp.
define stamp
$(BUILD)/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@t=$$@.new.$$$$$$$$; { sha256sum $(3); echo '$(4)'; } > $$$$t && \
	  if cmp -s $$$$t $$@; then rm $$$$t; else mv $$$$t $$@; fi
endef

# PARTITION STAGES
# Each stage runs the engine's own steps for it, then the flow's report on the database it left.
define partition
include flow/$(1)/sources.mk
$(1)_config := flow/lib/asap7.mk flow/$(1)/config.mk flow/$(1)/sources.mk

$(eval $(call stamp,$(1),synth,$$($(1)_rtl) $$($(1)_config) constraints/$(1).func.sdc,$(SYNTH_DONT_USE)))
$(eval $(call stamp,$(1),floorplan,flow/lib/outline.tcl flow/lib/pins.tcl flow/lib/scan_swap.tcl \
  $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl) flow/$(1)/pdn.tcl))
$(eval $(call stamp,$(1),place,flow/lib/scan_stitch.tcl flow/lib/supplies.tcl))
$(eval $(call stamp,$(1),cts,flow/$(1)/clock.tcl flow/lib/post_cts.tcl))
$(eval $(call stamp,$(1),route,flow/lib/route.mk flow/lib/supplies.tcl))
# A block with a final.tcl of its own (the lane's) has threshold swaps chosen on its routed
# database by flow/lib/vt_swap.tcl, and its final.tcl applies them before the final report in
# place of the shared script.
$(1)_final_tcl := $(or $(wildcard flow/$(1)/final.tcl),flow/lib/final.tcl)
$(1)_vt_swap := $(if $(wildcard flow/$(1)/final.tcl),flow/lib/vt_swap.tcl flow/lib/vt_footprint.tcl)
$(eval $(call stamp,$(1),final,flow/lib/final.tcl $(if $(wildcard flow/$(1)/final.tcl),flow/$(1)/final.tcl) $$($(1)_vt_swap)))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.inputs
	$(call orfs,$(1),$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=synth
	touch $$@

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/synth.done $(BUILD)/$(1)/floorplan.inputs
	$(call orfs,$(1)) do-floorplan
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=floorplan
	touch $$@

$(BUILD)/$(1)/global_place.done: $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/place.inputs
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=global_place
	touch $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/global_place.done
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=place
	touch $$@

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/cts.inputs
	$(call orfs,$(1)) do-4_1_cts do-4_cts
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=cts
	touch $$@

# Routing stages read the block's settings through flow/lib/route.mk, so that a routing setting
# leaves the placed database and the abstracts made from it alone.
$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/route.inputs
	$(call orfs_route,$(1)) do-5_1_grt
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=grt
	touch $$@

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/grt.done
	$(call orfs_route,$(1)) do-5_2_route
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=route
	touch $$@

$(BUILD)/$(1)/fill.done: $(BUILD)/$(1)/route.done
	$(call orfs_route,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	touch $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/fill.done $(BUILD)/$(1)/final.inputs
	$$(if $$($(1)_vt_swap),$(call orfs_route,$(1)) VT_SWAP_MARGIN=15 do-script SCRIPT=$(CURDIR)/flow/lib/vt_swap.tcl)
	$(call orfs_route,$(1)) PRE_FINAL_REPORT_TCL=$(CURDIR)/$$($(1)_final_tcl) do-6_final.sdc do-6_report do-gds
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=final
	touch $$@

$(eval $(call stamp,$(1),abstract,flow/lib/abstract.tcl flow/lib/view_limits.tcl,$(VIEW_INPUT_SLEW_PS)))
$(BUILD)/$(1)/abstract.done: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/abstract.inputs
	$(foreach corner,$(CORNER_VIEWS),$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/abstract.tcl \
	  CORNERS=$(corner) VIEW_SOURCE=3_place TIMING_VIEW=1 VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) &&) true
	touch $$@

# The top's clock tree and routing read the routed block, with its extracted wires and built
# tree, from views of their own in final/. Synthesis and placement of the top, and CI, read the
# placed views above.
$(eval $(call stamp,$(1),views,flow/lib/views.tcl flow/lib/view_limits.tcl,$(VIEW_INPUT_SLEW_PS)))
$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/final.done $(BUILD)/$(1)/views.inputs
	$(foreach corner,$(CORNER_VIEWS),$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/views.tcl \
	  CORNERS=$(corner) TIMING_VIEW=1 VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) &&) true
	touch $$@

# The picture is drawn by KLayout from the database's boxes, because the GUI here writes no image.
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.done flow/lib/picture.tcl flow/lib/picture.py
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/lib/picture.tcl PICTURE_ODB=3_place.odb \
	  PICTURE_BOXES=$(CURDIR)/$(BUILD)/$(1)/place.boxes
	klayout -zz -r flow/lib/picture.py -rd boxes=$(BUILD)/$(1)/place.boxes -rd out=$$@

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.done flow/lib/layout_picture.py
	klayout -zz -r flow/lib/layout_picture.py -rd gds=$(call results,$(1))/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$$@

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) fill-$(1)
.PHONY: final-$(1) abstract-$(1) views-$(1) check-$(1) picture-$(1) picture-final-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
global-place-$(1): $(BUILD)/$(1)/global_place.done
place-$(1): $(BUILD)/$(1)/place.done
cts-$(1): $(BUILD)/$(1)/cts.done
grt-$(1): $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
fill-$(1): $(BUILD)/$(1)/fill.done
final-$(1): $(BUILD)/$(1)/final.done
abstract-$(1): $(BUILD)/$(1)/abstract.done
views-$(1): $(BUILD)/$(1)/views.done
picture-$(1): $(BUILD)/$(1)/place.png
picture-final-$(1): $(BUILD)/$(1)/final.png

check-$(1): $(BUILD)/$(1)/global_place.done
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/check/flow_check.tcl CHECK_ODB=3_3_place_gp.odb
	$(call orfs,$(1)) do-script SCRIPT=$(CURDIR)/flow/check/floorplan_check.tcl CHECK_ODB=3_3_place_gp.odb

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(foreach block,$(PARTITIONS),$(eval $(call partition,$(block))))

# TOP SYNTHESIS
# The top takes the partitions as hardened blocks, by their abstracts.
include flow/biotite_ide/sources.mk
$(eval $(call stamp,biotite_ide,synth,$(biotite_ide_rtl) flow/lib/asap7.mk flow/biotite_ide/config.mk \
  flow/biotite_ide/sources.mk constraints/biotite_ide.func.sdc,$(SYNTH_DONT_USE)))

$(BUILD)/biotite_ide/synth.done: $(BUILD)/biotite_ide/synth.inputs $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/abstract.done)
	$(call orfs,biotite_ide,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,biotite_ide) do-script SCRIPT=$(CURDIR)/flow/lib/report.tcl STAGE=synth
	touch $@

.PHONY: synth-biotite_ide
synth-biotite_ide: $(BUILD)/biotite_ide/synth.done
synth-all: synth-biotite_ide

include flow/lib/eco.mk
include flow/biotite_ide/rules.mk
include flow/lib/handoff.mk
include eco/north/rules.mk

# OWN CHECKS AND MODELS
include tests/scan/rules.mk
include tests/fourstate/rules.mk
include tests/mutants/rules.mk
include tests/throughput/rules.mk
include flow/check/rules.mk
include flow/flat/rules.mk

# SIGN-OFF
# Every level to GDS, the sign-off command at each level and the project's own checks. It takes
# hours and runs outside CI.
.PHONY: signoff
signoff:
	flow/signoff.sh

.PHONY: model model-fault ci
model:
	$(MAKE) -C model/murphi model

model-fault:
	$(MAKE) -C model/murphi model-fault

# CI
# The lane through global placement, its constraints and supplies, and its floorplan and scan
# targets, then the same floorplan check on a database that breaks them, which must fail.
ci:
	tests/ci.sh
ci-flow: check-cipher_lane floorplan-check-bad

# The check must fail on the damaged database for each of its three faults and for nothing else.
floorplan-check-bad: $(BUILD)/cipher_lane/global_place.done
	$(call orfs,cipher_lane) do-script SCRIPT=$(CURDIR)/flow/lib/damage.tcl \
	  CHECK_ODB=3_3_place_gp.odb DAMAGE=$(CURDIR)/tests/cases/floorplan_damage.tcl
	! $(call orfs,cipher_lane) do-script SCRIPT=$(CURDIR)/flow/check/floorplan_check.tcl \
	  CHECK_ODB=floorplan_damage.odb MAX_ROUTING_LAYER=M7 > $(BUILD)/cipher_lane/floorplan_damage.log
	grep -q 'FAIL: pin job_credit is off the bottom edge' $(BUILD)/cipher_lane/floorplan_damage.log
	grep -q 'FAIL: chain 0 forks or breaks after 2 flops' $(BUILD)/cipher_lane/floorplan_damage.log
	grep -q 'FAIL: MAX_ROUTING_LAYER is M7' $(BUILD)/cipher_lane/floorplan_damage.log
	! grep 'FAIL:' $(BUILD)/cipher_lane/floorplan_damage.log | grep -v -e 'job_credit is off' \
	  -e 'chain 0 ' -e 'MAX_ROUTING_LAYER is M7' -e 'is on no chain' -e 'off_chain'
