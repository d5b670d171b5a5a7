# MUTANT PROOFS
# Read by the root Makefile, or alone with make -f tests/mutants/rules.mk. Each proof runs in a
# copy of the RTL: rtl/ as it is, and variant/rtl/ with the proof's mutant patch, or unchanged
# for a check that needs no mutant. The bad run applies the _bad patch to variant/rtl/ instead,
# and its proof must end in FAIL, so an ERROR or a TIMEOUT fails the target as well.
MUTANT_BUILD := $(or $(BUILD),build)/mutants
MUTANT_PROOFS := ghash_launch_age ghash_job_step ghash_carry config_counter_data \
  scheduler_stage_kind lane_last_round lane_slot_load lane_second_beat lane_result_entry \
  lane_result_latency lane_take_spacing top_lane_contract top_input_valid config_position_write
MUTANT_PATCHED := ghash_launch_age ghash_job_step ghash_carry config_counter_data \
  scheduler_stage_kind lane_second_beat lane_result_entry top_input_valid config_position_write

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: $(MUTANT_PROOFS:%=mutant-proof-%)
mutant-proofs-bad: $(MUTANT_PROOFS:%=mutant-proof-bad-%)

# $(1) proof, $(2) run folder, $(3) patch for variant/rtl/ or nothing
define mutant_run
	rm -rf $(2)
	mkdir -p $(2)/variant
	cp -r rtl $(2)/
	cp -r rtl $(2)/variant/
	$(if $(3),patch -s -p1 -d $(2)/variant < $(3))
	cp tests/mutants/$(1).sby tests/mutants/*.sv tests/mutants/icg_model.v $(2)/
	(cd $(2) && sby -f $(1).sby > sby.log 2>&1); tail -n 3 $(2)/sby.log
endef

define mutant_proof
.PHONY: mutant-proof-$(1) mutant-proof-bad-$(1)
mutant-proof-$(1): $(if $(filter $(1),$(MUTANT_PATCHED)),tests/mutants/$(1).patch)
	$(call mutant_run,$(1),$(MUTANT_BUILD)/$(1),$(if $(filter $(1),$(MUTANT_PATCHED)),tests/mutants/$(1).patch))
	grep -q '^PASS' $(MUTANT_BUILD)/$(1)/$(1)/status

mutant-proof-bad-$(1): tests/mutants/$(1)_bad.patch
	$(call mutant_run,$(1),$(MUTANT_BUILD)/$(1)_bad,tests/mutants/$(1)_bad.patch)
	grep -q '^FAIL' $(MUTANT_BUILD)/$(1)_bad/$(1)/status
	@echo 'MUTANT PROOF BAD PASS: $(1) fails on its bad patch'
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))
