# HAND-OFF VIEWS
# Read after the root Makefile and flow/biotite_ide/rules.mk, whose orfs, results and top it
# uses. A revision is a FLOW_VARIANT of the top, with its own SDCs, and takes the partitions'
# base views, since the partitions stay as signed off. The base revision is the layout of the
# top's timing ECO (TOP_VARIANT).
HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS := 2
PYTHON_EXE      ?= python3

handoff_results = $(BUILD)/$(top)/results/asap7/$(top)/$(1)
handoff_folder  = $(if $(filter $(top),$(1)),top,$(1))

# The hand-off builds nothing. It takes what the final stages and the partitions' views left,
# so that every view comes from the databases that the top was routed and signed off with, and
# a missing file stops it instead of starting a rebuild.
handoff_top_inputs = $(addprefix $(call handoff_results,$(1))/,6_final.odb 6_final.gds 6_final.v \
  6_final.spef)
handoff_partition_inputs = $(foreach block,$(PARTITIONS),$(call results,$(block))/6_final.v \
  $(call results,$(block))/6_final.spef $(call results,$(block))/final/$(block).lef \
  $(foreach name,SS TT FF,$(call results,$(block))/final/$(block)_$(name).lib))

handoff_session = $(call orfs,$(top)) DESIGN_CONFIG=$(CURDIR)/flow/biotite_ide/back_end.mk \
  NUM_CORES=$(HANDOFF_THREADS)

# READ-BACK CHECK
# Every level is checked before the verdict, so that one bad view does not hide the others.
handoff_check = status=0; \
  $(foreach block,$(top) $(PARTITIONS),$(call orfs,$(block)) NUM_CORES=$(HANDOFF_THREADS) \
    do-script SCRIPT=$(CURDIR)/flow/check/handoff_check.tcl HANDOFF_DESIGN=$(block) \
    HANDOFF_FOLDER=$(CURDIR)/$(1)/$(call handoff_folder,$(block)) \
    HANDOFF_PARTITIONS='$(if $(filter $(top),$(block)),$(PARTITIONS))' \
    HANDOFF_MACRO_LEFS='$(if $(filter $(top),$(block)),$(foreach part,$(PARTITIONS),$(CURDIR)/$(1)/$(part)/$(part).lef))' \
    || status=1;) \
  $(foreach mode,func shift,$(call orfs,$(top)) NUM_CORES=$(HANDOFF_THREADS) \
    do-script SCRIPT=$(CURDIR)/flow/check/handoff_sdc_check.tcl HANDOFF_DESIGN=$(top) \
    HANDOFF_FOLDER=$(CURDIR)/$(1)/top HANDOFF_MODE=$(mode) HANDOFF_PARTITIONS='$(PARTITIONS)' \
    || status=1;) \
  $(PYTHON_EXE) flow/check/handoff_check.py --folder $(1) --top $(top) \
    $(addprefix --partition ,$(PARTITIONS)) --allow-empty 'fake.*' || status=1; \
  exit $$status

# The arguments name the revision, the folder of its SDCs and the flow variant of its layout.
define handoff
$(HANDOFF)/$(1)/views.done: $(call handoff_top_inputs,$(3)) $(handoff_partition_inputs) \
  $(2)/$(top).func.sdc $(2)/$(top).shift.sdc flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/top $(HANDOFF)/$(1)/work $(addprefix $(HANDOFF)/$(1)/,$(PARTITIONS))

	$(foreach corner,$(CORNER_VIEWS),$(handoff_session) FLOW_VARIANT=$(3) do-script \
	  SCRIPT=$(CURDIR)/flow/lib/handoff.tcl CORNERS=$(corner) TIMING_VIEW=1 \
	  HANDOFF_SDC=$(CURDIR)/$(2)/$(top).func.sdc HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1)/top \
	  HANDOFF_WORK=$(CURDIR)/$(HANDOFF)/$(1)/work &&) true

	cp $(call handoff_results,$(3))/6_final.gds $(HANDOFF)/$(1)/top/$(top).gds
	cp $(call handoff_results,$(3))/6_final.v $(HANDOFF)/$(1)/top/$(top).v
	cp $(call handoff_results,$(3))/6_final.spef $(HANDOFF)/$(1)/top/$(top).spef
	$(foreach mode,func shift,$(handoff_session) FLOW_VARIANT=$(3) do-script \
	  SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl CORNERS="slow typ fast" HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(CURDIR)/$(2)/$(top).$(mode).sdc \
	  HANDOFF_OUT=$(CURDIR)/$(HANDOFF)/$(1)/top/$(top).$(mode).sdc &&) true

	$(foreach block,$(PARTITIONS),cp $(call results,$(block))/final/$(block).lef \
	  $(foreach name,SS TT FF,$(call results,$(block))/final/$(block)_$(name).lib) $(HANDOFF)/$(1)/$(block)/ && \
	  cp $(call results,$(block))/6_final.v $(HANDOFF)/$(1)/$(block)/$(block).v && \
	  cp $(call results,$(block))/6_final.spef $(HANDOFF)/$(1)/$(block)/$(block).spef &&) true
	touch $$@

.PHONY: handoff-$(top)$(if $(filter base,$(1)),,-$(1)) handoff-check-$(1)
handoff-$(top)$(if $(filter base,$(1)),,-$(1)): $(HANDOFF)/$(1)/views.done
	$$(call handoff_check,$(HANDOFF)/$(1))

handoff-check-$(1):
	$$(call handoff_check,$(HANDOFF)/$(1))
endef

$(eval $(call handoff,base,constraints,$(TOP_VARIANT)))
$(eval $(call handoff,north,eco/north,north))

# DAMAGED HAND-OFF
# A copy of the base hand-off in which the top's SS model is cut short, its TT model puts the
# latest clock insertion below the earliest, the layout loses its top cell, the lane's abstract
# loses pin ks_tag[3], the GHASH SPEF is missing, the func SDC is the project's own, which
# sources sign-off's procedures, and the shift SDC is cut short. The check must fail on each,
# with the expected lines and no other.
HANDOFF_GOOD := $(HANDOFF)/base
HANDOFF_BAD  := $(HANDOFF)/bad

.PHONY: handoff-check-bad
handoff-check-bad: $(HANDOFF_GOOD)/views.done
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -r $(addprefix $(HANDOFF_GOOD)/,top $(PARTITIONS)) $(HANDOFF_BAD)/
	head -c 200000 $(HANDOFF_GOOD)/top/$(top)_SS.lib > $(HANDOFF_BAD)/top/$(top)_SS.lib
	sed '/max_clock_tree_path/,/values/s/values("[0-9.]*")/values("100.00000")/' \
	  $(HANDOFF_GOOD)/top/$(top)_TT.lib > $(HANDOFF_BAD)/top/$(top)_TT.lib
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.delete_cell(layout.cell(sys.argv[3]).cell_index()); layout.write(sys.argv[2])' \
	  $(HANDOFF_GOOD)/top/$(top).gds $(HANDOFF_BAD)/top/$(top).gds $(top)
	sed '/^  PIN ks_tag\[3\]$$/,/^  END ks_tag\[3\]$$/d' $(HANDOFF_GOOD)/cipher_lane/cipher_lane.lef \
	  > $(HANDOFF_BAD)/cipher_lane/cipher_lane.lef
	! cmp -s $(HANDOFF_GOOD)/cipher_lane/cipher_lane.lef $(HANDOFF_BAD)/cipher_lane/cipher_lane.lef
	rm $(HANDOFF_BAD)/ghash_unit/ghash_unit.spef
	cp constraints/$(top).func.sdc $(HANDOFF_BAD)/top/$(top).func.sdc
	head -c 5000 $(HANDOFF_GOOD)/top/$(top).shift.sdc > $(HANDOFF_BAD)/top/$(top).shift.sdc
	! ( $(call handoff_check,$(HANDOFF_BAD)) ) > $(HANDOFF_BAD)/check.log 2>&1
	grep -q 'FAIL: top/$(top)_SS.lib does not load' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top)_TT.lib clock tree path on rise is [0-9.]* ps at the earliest and 100.00000 ps' \
	  $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).gds has no top cell $(top)' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: cipher_lane/cipher_lane.lef lacks netlist port ks_tag\[3\]' $(HANDOFF_BAD)/check.log
	test $$(grep -c 'FAIL: cipher_lane/cipher_lane_[STF][STF].lib has pin ks_tag\[3\] that the LEF lacks' \
	  $(HANDOFF_BAD)/check.log) -eq 3
	test $$(grep -c 'FAIL: top/$(top).v connects 16 bits to u_lane[0-3].ks_tag, and the cipher_lane abstract has 15' \
	  $(HANDOFF_BAD)/check.log) -eq 4
	grep -q 'FAIL: ghash_unit/ghash_unit.spef is missing' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).func.sdc sources /opt/signoff/sdc.tcl' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).func.sdc calls at_mean_arrival' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).func.sdc reads the environment' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).shift.sdc does not load' $(HANDOFF_BAD)/check.log
	grep -q 'FAIL: top/$(top).shift.sdc has no set_output_delay' $(HANDOFF_BAD)/check.log
	! grep 'FAIL:' $(HANDOFF_BAD)/check.log | grep -v -e 'SS.lib does not load' -e 'TT.lib clock tree path' \
	  -e 'has no top cell' -e 'ks_tag' -e 'ghash_unit.spef is missing' -e 'faults in the' \
	  -e 'func.sdc sources /opt/signoff' -e 'func.sdc calls at_mean_arrival' -e 'func.sdc reads the environment' \
	  -e 'shift.sdc does not load' -e 'shift.sdc has no set_output_delay'
	@echo 'HANDOFF CHECK BAD PASS: every fault was found'
