# Synthesis (gatesyn), equivalence (eqcheck) and the CI test target

LEVELS := lvx_gather lvx_top
RTL_SOURCES = $(filter-out rtl/models/%,$(shell grep -Ev '^[[:space:]]*(#|//|$$)' rtl/files.f 2>/dev/null))
SYNTH_INPUTS = tools/synth.tcl rtl/files.f $(RTL_SOURCES) sdc/lvx_common.tcl

.PHONY: synth synth-gather synth-top eqcheck-gather eqcheck-top

synth: synth-gather synth-top
synth-gather: $(BUILD)/lvx_gather/synth/lvx_gather.v
synth-top: $(BUILD)/lvx_top/synth/lvx_top.v

# One synthesis run for each level, from the level's functional SDC. The
# run writes into a folder of its own and replaces the old results at the
# end, so that a reader never sees half a run.
define synth_rule
$(BUILD)/$(1)/synth/$(1).v: $(SYNTH_INPUTS) sdc/$(1).func.sdc
	run=$$(@D).run.$$$$$$$$; rm -rf $$$$run; mkdir -p $$$$run; \
	$(GATESYN) tools/synth.tcl $(1) $$$$run $(THREADS) > $$$$run/synth.log 2>&1 \
	  || { tail -20 $$$$run/synth.log; exit 1; }; \
	rm -rf $$(@D) && mv $$$$run $$(@D)
	cat $$(@D)/results.txt $$(@D)/figures.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# Equivalence with the RTL. The gather's netlist defaults to synthesis;
# CI gives the layout's last netlist in EQ_GATHER_NETLIST.
EQ_GATHER_NETLIST ?= $(BUILD)/lvx_gather/synth/lvx_gather.v
EQ_TOP_NETLIST ?= $(BUILD)/lvx_top/synth/lvx_top.v

eqcheck-gather: $(BUILD)/lvx_gather/synth/lvx_gather.v $(EQ_GATHER_NETLIST)
	THREADS=$(THREADS) tools/eqcheck.sh lvx_gather $(EQ_GATHER_NETLIST) \
	  $(BUILD)/lvx_gather/synth/stages $(BUILD)/lvx_gather/eqcheck

eqcheck-top: $(BUILD)/lvx_top/synth/lvx_top.v $(EQ_TOP_NETLIST)
	THREADS=$(THREADS) tools/eqcheck.sh lvx_top $(EQ_TOP_NETLIST) \
	  $(BUILD)/lvx_top/synth/stages $(BUILD)/lvx_top/eqcheck

# CI: sources and bench, synthesis, the partition's placement with its
# equivalence check, and every level's constraints
.PHONY: test
test:
	THREADS=$(THREADS) tools/ci_test.sh

print-%:
	@echo $($*)
