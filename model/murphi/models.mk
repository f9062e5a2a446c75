MURPHI_MODELS := $(basename $(notdir $(wildcard model/murphi/*.m)))
MURPHI_CHECKERS := $(MURPHI_MODELS:%=build/model/%)
MURPHI_TIMEOUT ?= 300

.PHONY: $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

# a finished campaign has no successor, so liveness takes the place of the deadlock check
$(MURPHI_CHECKERS:%=%.c): build/model/%.c: model/murphi/%.m
	@mkdir -p build/model
	rumur --threads 2 --deadlock-detection off --pack-state off --output $@ $<

$(MURPHI_CHECKERS): build/model/%: build/model/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MURPHI_MODELS:%=model-%): model-%: build/model/%
	@echo "model $*"
	@timeout $(MURPHI_TIMEOUT) build/model/$* > build/model/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: timed out after $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -h -A 2 'error trace for' build/model/$*.log; \
	  grep -h 'not hit\|violated' build/model/$*.log; \
	  echo "model $*: failed, see build/model/$*.log"; exit 1; \
	fi
	@grep -q '^[[:space:]]*No error found\.$$' build/model/$*.log || { echo "model $*: no success line"; exit 1; }
	@tail -n 1 build/model/$*.log | grep -q ' states, .* rules fired in ' || { echo "model $*: checker output is cut short"; exit 1; }
	@tail -n 1 build/model/$*.log
