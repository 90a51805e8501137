# Proofs behind the false path from the top's lane reset registers through
# each partition's rst_n to its rows: the registers fall only with the pin
# (core_reset), and a rise of rst_n never changes a row (row_gate)
PROOF := $(BUILD)/proof
PROOFS := core_reset row_gate

.PHONY: proof proof-selftest

# $(1) proof, $(2) folder, $(3) folder of the RTL files
proof_run = rm -rf $(2) && mkdir -p $(2) \
  && sed -e 's\#^\(lvx_[a-z_]*_check\.sv\)$$\#$(abspath tb/formal)/\1\#' -e 's\#^\(lvx_[a-z_]*\.sv\)$$\#$(abspath $(3))/\1\#' \
     tb/formal/$(1).sby > $(2)/$(1).sby \
  && cd $(2) && { timeout 600 sby -f $(1).sby > sby.log 2>&1; status=$$?; echo "$(1): $$(tail -1 sby.log)"; exit $$status; }

proof:
	@failed=0; for name in $(PROOFS); do \
	  ( $(call proof_run,$$name,$(PROOF)/$$name,rtl) ) || failed=$$((failed + 1)); done; exit $$failed

# Each proof on a copy of the RTL that breaks its claim must fail: reset
# registers that clear only at a clock edge, and a crossbar that keeps its
# rows through reset
PROOF_BAD := $(PROOF)/bad

proof-selftest:
	@rm -rf $(PROOF_BAD) && mkdir -p $(PROOF_BAD)/rtl && cp rtl/lvx_*.sv $(PROOF_BAD)/rtl/
	@sed -i 's/always_ff @(posedge clk or negedge arst_n)/always_ff @(posedge clk)/' $(PROOF_BAD)/rtl/lvx_core_reset.sv
	@sed -i 's/^      row_out <= .0;$$/      row_out <= row_out;/' $(PROOF_BAD)/rtl/lvx_gather_xbar.sv
	@for name in lvx_core_reset lvx_gather_xbar; do \
	  ! cmp -s rtl/$$name.sv $(PROOF_BAD)/rtl/$$name.sv || { echo "FAIL the bad copy of $$name.sv equals the RTL"; exit 1; }; done
	@failed=0; for name in $(PROOFS); do \
	  if ( $(call proof_run,$$name,$(PROOF_BAD)/$$name,$(PROOF_BAD)/rtl) ) > $(PROOF_BAD)/$$name.txt 2>&1; then \
	    echo "FAIL $$name passed on its bad copy: $$(cat $(PROOF_BAD)/$$name.txt)"; failed=$$((failed + 1)); \
	  elif grep -q "DONE (FAIL" $(PROOF_BAD)/$$name.txt; then echo "pass: bad copy fails $$(cat $(PROOF_BAD)/$$name.txt)"; \
	  else echo "FAIL $$name did not run on its bad copy: $$(cat $(PROOF_BAD)/$$name.txt)"; failed=$$((failed + 1)); fi; \
	done; exit $$failed
