# Protocol models of the tile buffers and the replay order, checked with rumur.
# MODEL_FAULT=n builds both models with rule variant n, which must fail.

.PHONY: model
model:
	@mkdir -p $(BUILD)/model
	@fault=$(or $(MODEL_FAULT),0); failed=0; \
	for name in tiles_msg tiles_cycle; do \
	  out=$(BUILD)/model/$$name; \
	  sed "s/^  FAULT   : 0;/  FAULT   : $$fault;/" model/$$name.m > $$out.m; \
	  if ! grep -q "^  FAULT   : $$fault;" $$out.m; then \
	    echo "model: $$name has no FAULT constant to set"; exit 1; \
	  fi; \
	  rumur --threads $(THREADS) --pack-state off --deadlock-detection stuck \
	    --output $$out.c $$out.m || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  timeout 300 $$out > $$out.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $$out.log; then \
	    echo "model: $$name passed:$$(grep 'states,' $$out.log)"; \
	  else \
	    if [ $$rc -eq 124 ]; then echo "model: $$name ran past 300 s"; \
	    else echo "model: $$name failed (exit $$rc), see $$out.log"; \
	      grep -v '^[[:space:]]*thread' $$out.log | grep -m1 -A2 'error trace\|not hit' || true; fi; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
