# Including this file leaves the default goal to the including makefile.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_SOURCE_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := dispatch_msg dispatch_pipe
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: install the Debian package rumur" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits with 0 only when it finds no error and every cover is hit.
# The log is kept only for a clean run, so a failed model runs again next time.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -n 40 $@.partial; echo "model $* failed or ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; }
	grep -q "No error found" $@.partial || { tail -n 40 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E "states, .* rules fired" $@

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
