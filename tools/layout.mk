# Layout through placement (laypnr), pictures (openroad) and the floorplan check
#
# Each stage reads the last stage's database and writes its own. A stage runs
# again only when the content of one of its inputs changes: every input is
# seen through an md5 stamp under $(BUILD)/stamps, which is rewritten only when
# the sum differs, and a stage's settings are the cfg lines of its own array.

LAYOUT_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATHER_NETLIST ?= $(BUILD)/lvx_gather/synth/lvx_gather.v
TOP_NETLIST ?= $(BUILD)/lvx_top/synth/lvx_top.v
GATHER_SDC ?= sdc/lvx_gather.func.sdc
GATHER_TIMING := $(GATHER_SDC) sdc/lvx_common.tcl
TOP_SDC ?= sdc/lvx_top.func.sdc
TOP_TIMING := $(TOP_SDC) sdc/lvx_common.tcl
GATHER_LAYOUT := $(BUILD)/lvx_gather/layout
TOP_LAYOUT := $(BUILD)/lvx_top/layout
BLOCK_DIR := $(GATHER_LAYOUT)/abstract

# What CI takes from the partition after global placement
GATHER_GPL_NETLIST := $(GATHER_LAYOUT)/7_gpl.v
GATHER_GPL_DEF := $(GATHER_LAYOUT)/7_gpl.def

.PHONY: place place-gather place-gather-gpl place-top pictures picture-gather picture-top \
  abstract-gather check-floorplan check-floorplan-gather check-floorplan-top \
  check-floorplan-selftest layout-force

place: place-gather place-top
place-gather-gpl: $(GATHER_LAYOUT)/7_gpl.odb
place-gather: $(GATHER_LAYOUT)/reports/figures.txt
place-top: $(TOP_LAYOUT)/reports/figures.txt
abstract-gather: $(BLOCK_DIR)/lvx_gather.lef $(foreach corner,ss tt ff,$(BLOCK_DIR)/lvx_gather_$(corner).lib)
pictures: picture-gather picture-top
picture-gather: $(GATHER_LAYOUT)/placed.png
picture-top: $(TOP_LAYOUT)/placed.png

stamp = $(BUILD)/stamps/$(1).md5

layout-force:

$(BUILD)/stamps/%.md5: % layout-force
	@mkdir -p $(@D)
	@md5sum < $< | cmp -s - $@ || md5sum < $< > $@

# Settings of one stage: the cfg lines of its own array and the shared one
# $(1) level, $(2) array
define settings_stamp
$(BUILD)/stamps/settings/$(1)/$(2).md5: flow/$(1).cfg.tcl layout-force
	@mkdir -p $$(@D)
	@grep -E '^set (all|$(2))\(' $$< | md5sum | cmp -s - $$@ || grep -E '^set (all|$(2))\(' $$< | md5sum > $$@
endef

# $(1) level, $(2) netlist, $(3) SDC, $(4) extra environment
layout_env = LVX_LEVEL=$(1) LVX_OUT=$(BUILD)/$(1)/layout LVX_NETLIST=$(2) LVX_SDC=$(3) \
  PLATFORM_DIR=$(PLATFORM_DIR) LVX_BLOCK_DIR=$(BLOCK_DIR) $(4)

stage_log = $(BUILD)/$(1)/layout/logs/$(basename $(notdir $(2))).log

# One stage: $(1) level, $(2) output name, $(3) script, $(4) settings array,
# $(5) earlier database or empty, $(6) other inputs, $(7) extra environment
define layout_stage
$(BUILD)/$(1)/layout/$(2): $(call stamp,flow/$(3).tcl) $(call stamp,flow/setup.tcl) \
  $(BUILD)/stamps/settings/$(1)/$(4).md5 $(if $(5),$(call stamp,$(BUILD)/$(1)/layout/$(5))) \
  $(foreach input,$(6),$(call stamp,$(input)))
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "layout $(1): $(basename $(notdir $(2)))"
	@$$(call layout_env,$(1),$$($(1)_NETLIST),$$($(1)_SDC),$(7)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/$(3).tcl > $(call stage_log,$(1),$(2)) 2>&1 \
	  || { tail -20 $(call stage_log,$(1),$(2)); exit 1; }
endef

lvx_gather_NETLIST = $(GATHER_NETLIST)
lvx_gather_SDC = $(GATHER_SDC)
lvx_top_NETLIST = $(TOP_NETLIST)
lvx_top_SDC = $(TOP_SDC)

ARRAYS := floorplan macros pins taps pdn scan_swap gpl scan_stitch dpl timing abstract picture
$(foreach level,lvx_gather lvx_top,$(foreach array,$(ARRAYS),$(eval $(call settings_stamp,$(level),$(array)))))

# Partition
BLOCK_FILES := $(BLOCK_DIR)/lvx_gather.lef $(BLOCK_DIR)/lvx_gather_ss.lib
$(eval $(call layout_stage,lvx_gather,1_floorplan.odb,floorplan,floorplan,,$(GATHER_NETLIST)))
$(eval $(call layout_stage,lvx_gather,2_macros.odb,macros_gather,macros,1_floorplan.odb))
$(eval $(call layout_stage,lvx_gather,3_pins.odb,pins_gather,pins,2_macros.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,4_taps.odb,taps,taps,3_pins.odb))
$(eval $(call layout_stage,lvx_gather,5_pdn.odb,pdn,pdn,4_taps.odb))
$(eval $(call layout_stage,lvx_gather,6_scan_swap.odb,scan_swap,scan_swap,5_pdn.odb))
$(eval $(call layout_stage,lvx_gather,7_gpl.odb,gpl,gpl,6_scan_swap.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,8_scan_stitch.odb,scan_stitch,scan_stitch,7_gpl.odb))
$(eval $(call layout_stage,lvx_gather,9_dpl.odb,dpl,dpl,8_scan_stitch.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,reports/figures.txt,timing,timing,9_dpl.odb,$(GATHER_TIMING)))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_ss.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=SS LVX_NO_PORT_DRIVERS=1))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_ff.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=FF LVX_NO_PORT_DRIVERS=1))
$(eval $(call layout_stage,lvx_gather,abstract/lvx_gather_tt.lib,abstract,abstract,9_dpl.odb,$(GATHER_TIMING),LVX_CORNER=TT LVX_NO_PORT_DRIVERS=1))
$(BLOCK_DIR)/lvx_gather.lef: $(BLOCK_DIR)/lvx_gather_ss.lib

# Top
$(eval $(call layout_stage,lvx_top,1_floorplan.odb,floorplan,floorplan,,$(TOP_NETLIST) $(BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,2_macros.odb,macros_top,macros,1_floorplan.odb))
$(eval $(call layout_stage,lvx_top,3_pins.odb,pins_top,pins,2_macros.odb,$(TOP_TIMING) $(BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,4_taps.odb,taps,taps,3_pins.odb))
$(eval $(call layout_stage,lvx_top,5_pdn.odb,pdn,pdn,4_taps.odb))
$(eval $(call layout_stage,lvx_top,6_scan_swap.odb,scan_swap,scan_swap,5_pdn.odb))
$(eval $(call layout_stage,lvx_top,7_gpl.odb,gpl,gpl,6_scan_swap.odb,$(TOP_TIMING) $(BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,8_scan_stitch.odb,scan_stitch,scan_stitch,7_gpl.odb))
$(eval $(call layout_stage,lvx_top,9_dpl.odb,dpl,dpl,8_scan_stitch.odb,$(TOP_TIMING) $(BLOCK_FILES)))
$(eval $(call layout_stage,lvx_top,reports/figures.txt,timing,timing,9_dpl.odb,$(TOP_TIMING) $(BLOCK_FILES)))

# Pictures from the placed DEF, written by the detailed placement stage
define picture_rule
$(BUILD)/$(1)/layout/placed.png: $(call stamp,$(BUILD)/$(1)/layout/9_dpl.odb) $(call stamp,flow/picture.tcl) \
  $(BUILD)/stamps/settings/$(1)/picture.md5
	@$$(call layout_env,$(1),,,) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $$(@D)/logs/picture.log 2>&1 \
	  || { tail -20 $$(@D)/logs/picture.log; exit 1; }
endef
$(eval $(call picture_rule,lvx_gather))
$(eval $(call picture_rule,lvx_top))

# Floorplan check of each placed level
check_env = LVX_LEVEL=$(1) LVX_DEF=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LVX_BLOCK_DIR=$(BLOCK_DIR)

check-floorplan: check-floorplan-gather check-floorplan-top

check-floorplan-gather: $(GATHER_LAYOUT)/9_dpl.odb
	@$(call check_env,lvx_gather,$(GATHER_LAYOUT)/9_dpl.def) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan 2>&1 | tee $(GATHER_LAYOUT)/reports/check_floorplan.txt \
	  | grep -v '^\[INFO\|^read '; exit $${PIPESTATUS[0]}

check-floorplan-top: $(TOP_LAYOUT)/9_dpl.odb
	@$(call check_env,lvx_top,$(TOP_LAYOUT)/9_dpl.def) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan 2>&1 | tee $(TOP_LAYOUT)/reports/check_floorplan.txt \
	  | grep -v '^\[INFO\|^read '; exit $${PIPESTATUS[0]}

# The check on the cases of tests/cases: the good one passes, and each bad
# one misses exactly the figures that floorplan_cases.txt names
check-floorplan-selftest:
	@rm -rf $(BUILD)/check_floorplan && mkdir -p $(BUILD)/check_floorplan
	@python3 tests/cases/make_floorplan_cases.py $(BUILD)/check_floorplan/cases
	@for file in $(BUILD)/check_floorplan/cases/*; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "FAIL tests/cases/$$(basename $$file) differs from its generator"; exit 1; }; \
	done
	@failed=0; \
	while read -r def expected; do \
	  case "$$def" in '#'*|'') continue ;; esac; \
	  log=$(BUILD)/check_floorplan/$${def%.def}.log; \
	  $(call check_env,lvx_gather,tests/cases/$$def) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan > $$log 2>&1; \
	  status=$$?; \
	  missed=$$(grep ' MISS$$' $$log | cut -c1-38 | sed 's/ *$$//' | sort | paste -sd'|'); \
	  wanted=$$(printf '%s' "$$expected" | tr '|' '\n' | sort | paste -sd'|'); \
	  if [ -z "$$expected" ] && [ $$status -eq 0 ] && [ -z "$$missed" ]; then \
	    echo "pass $$def: all met"; \
	  elif [ -n "$$expected" ] && [ $$status -eq 1 ] && [ "$$missed" = "$$wanted" ]; then \
	    echo "pass $$def: missed $$missed"; \
	  else \
	    echo "FAIL $$def: exit $$status, missed '$$missed', wanted '$$wanted'"; failed=$$((failed + 1)); \
	  fi; \
	done < tests/cases/floorplan_cases.txt; \
	exit $$failed
