# Hand-off views of the routed levels (laypnr for the SDC of each mode)
#
# make handoff                       both levels of the base into build/handoff/base
# make handoff HANDOFF_REVISION=eco  the zip-rule ECO's top from build/eco/layout and build/eco/views
# make handoff-selftest              the view check on good and bad copies of a hand-off

HANDOFF_REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_MODES := func shift

# Sources of each revision
ifeq ($(HANDOFF_REVISION),eco)
HANDOFF_LEVELS ?= lvx_top
lvx_top_HANDOFF_LAYOUT ?= $(BUILD)/eco/layout
lvx_top_HANDOFF_VIEWS ?= $(BUILD)/eco/views
endif
HANDOFF_LEVELS ?= lvx_gather lvx_top
lvx_gather_HANDOFF_LAYOUT ?= $(GATHER_LAYOUT)
lvx_gather_HANDOFF_VIEWS ?= $(GATHER_VIEWS)
lvx_top_HANDOFF_LAYOUT ?= $(TOP_LAYOUT)
lvx_top_HANDOFF_VIEWS ?= $(TOP_VIEWS)
lvx_top_HANDOFF_BLOCKS := $(GATHER_VIEWS)/lvx_gather.lef $(GATHER_VIEWS)/lvx_gather_ss.lib

.PHONY: handoff handoff-selftest

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)

# SDC of one mode from the routed database at SS, one session a mode.
# LVX_OUT is given again after layout_env's own, so that the session reads
# the revision's layout folder. Port drivers stay in, as in the layout stages.
# $(1) level, $(2) mode
define mode_sdc_rule
$($(1)_HANDOFF_VIEWS)/$(1).$(2).sdc: $(call stamp,$($(1)_HANDOFF_LAYOUT)/14_final.odb) $(call stamp,flow/mode_sdc.tcl) \
  $(call stamp,flow/setup.tcl) $(call stamp,flow/corners.tcl) $(BUILD)/stamps/settings/$(1)/views.md5 \
  $(foreach input,sdc/$(1).$(2).sdc sdc/lvx_common.tcl $($(1)_HANDOFF_BLOCKS),$(call stamp,$(input)))
	@mkdir -p $$(@D)/logs
	@echo "layout $(1): sdc $(2)"
	@$$(call layout_env,$(1),,sdc/$(1).$(2).sdc,LVX_OUT=$($(1)_HANDOFF_LAYOUT) LVX_VIEWS=$$(@D) LVX_MODE=$(2)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/mode_sdc.tcl > $$(@D)/logs/sdc_$(2).log 2>&1 \
	  || { tail -20 $$(@D)/logs/sdc_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))

# Files of one level's hand-off, the routed database last
handoff_layout = $($(1)_HANDOFF_LAYOUT)/$(1).gds
handoff_views = $(foreach view,$(1).lef $(1).v $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc),$($(1)_HANDOFF_VIEWS)/$(view))
handoff_files = $(call handoff_layout,$(1)) $(call handoff_views,$(1)) $($(1)_HANDOFF_LAYOUT)/14_final.odb

# The ECO's layout and views come from the rules of eco.mk

handoff_manifest = cd $(1) && for file in *; do \
  printf '%s  %11s  %s\n' $$(md5sum < $$file | cut -c1-32) $$(stat -c %s $$file) $$file; done

# Collection of one level. Files are copied rather than hard-linked, so that
# a stage that rewrites its output in place can't change a hand-off under
# its manifest. The folder is built beside its place and moved there once
# checked, so that a reader never sees half a hand-off.
# $(1) level
define handoff_rule
$(HANDOFF)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) scripts/handoff_views
	@echo "handoff $(1): revision $(HANDOFF_REVISION) from $($(1)_HANDOFF_LAYOUT) and $($(1)_HANDOFF_VIEWS)"
	@rm -rf $$(@D).new && mkdir -p $$(@D).new
	@cp --reflink=auto $(call handoff_files,$(1)) $$(@D).new/
	@mv $$(@D).new/14_final.odb $$(@D).new/$(1).odb
	@python3 scripts/handoff_views $(1) $$(@D).new
	@( echo "# $(1), revision $(HANDOFF_REVISION): md5sum, bytes, file"; $$(call handoff_manifest,$$(@D).new) ) > $$(@D).manifest
	@mv $$(@D).manifest $$(@D).new/MANIFEST.txt
	@rm -rf $$(@D) && mv $$(@D).new $$(@D)
	@cat $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rule,$(level))))

# The check on copies of the first level's hand-off: the copy itself passes,
# and one with a Liberty pin removed, one with an empty SPEF and one without
# its shift SDC each fail on what they break
HANDOFF_BAD := $(BUILD)/handoff/selftest
HANDOFF_CHECKED := $(firstword $(HANDOFF_LEVELS))
HANDOFF_PIN := ld_tdata[7]

handoff_case = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1) && \
  for file in $(abspath $(HANDOFF)/$(HANDOFF_CHECKED))/*; do ln -s $$file $(HANDOFF_BAD)/$(1)/; done && \
  rm $(HANDOFF_BAD)/$(1)/MANIFEST.txt

handoff-selftest: $(HANDOFF)/$(HANDOFF_CHECKED)/MANIFEST.txt
	@$(call handoff_case,good)
	@$(call handoff_case,liberty_pin)
	@rm $(HANDOFF_BAD)/liberty_pin/$(HANDOFF_CHECKED)_ss.lib
	@awk -v pin='pin("$(HANDOFF_PIN)") {' \
	  'skip == 0 && index($$0, pin) { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } 1' \
	  $(HANDOFF)/$(HANDOFF_CHECKED)/$(HANDOFF_CHECKED)_ss.lib > $(HANDOFF_BAD)/liberty_pin/$(HANDOFF_CHECKED)_ss.lib
	@! cmp -s $(HANDOFF)/$(HANDOFF_CHECKED)/$(HANDOFF_CHECKED)_ss.lib $(HANDOFF_BAD)/liberty_pin/$(HANDOFF_CHECKED)_ss.lib \
	  && ! grep -qF 'pin("$(HANDOFF_PIN)")' $(HANDOFF_BAD)/liberty_pin/$(HANDOFF_CHECKED)_ss.lib \
	  || { echo "FAIL the bad Liberty still has the pin $(HANDOFF_PIN), or never had it"; exit 1; }
	@$(call handoff_case,empty_spef)
	@rm $(HANDOFF_BAD)/empty_spef/$(HANDOFF_CHECKED)_tt.spef && touch $(HANDOFF_BAD)/empty_spef/$(HANDOFF_CHECKED)_tt.spef
	@$(call handoff_case,no_shift_sdc)
	@rm $(HANDOFF_BAD)/no_shift_sdc/$(HANDOFF_CHECKED).shift.sdc
	@failed=0; \
	expect() { \
	  local name=$$1 pattern=$$2 log=$(HANDOFF_BAD)/$$1.log; \
	  python3 scripts/handoff_views $(HANDOFF_CHECKED) $(HANDOFF_BAD)/$$name > $$log 2>&1; local status=$$?; \
	  if [ -z "$$pattern" ] && [ $$status -eq 0 ]; then echo "pass $$name: passed"; \
	  elif [ -n "$$pattern" ] && [ $$status -ne 0 ] && grep -qF -- "$$pattern" $$log; then echo "pass $$name: $$(grep -m1 -F -- "$$pattern" $$log)"; \
	  else echo "FAIL $$name: exit $$status, wanted '$${pattern:-a pass}'"; cat $$log; failed=$$((failed + 1)); fi; \
	}; \
	expect good ""; \
	expect liberty_pin "1 LEF ports missing from $(HANDOFF_CHECKED)_ss.lib: $(HANDOFF_PIN)"; \
	expect empty_spef "$(HANDOFF_CHECKED)_tt.spef is empty"; \
	expect no_shift_sdc "$(HANDOFF_CHECKED).shift.sdc is missing"; \
	if [ $$failed -gt 0 ]; then echo "handoff-selftest: $$failed failed"; exit 1; fi; \
	echo "handoff-selftest: every case as expected"
