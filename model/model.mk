# Murphi models of the ordering rules, run by `make model` outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL := $(.DEFAULT_GOAL)
MODEL_BUILD := build/model
MODEL_NAMES := rce_messages rce_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16 -march=x86-64

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-tools:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is kept only when the checker finishes in time and reports no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A3 "error trace for the error\|violated" $@.run | head -20; echo "$*: FAILED (exit $$status), see $@.run"; exit 1; fi; \
	grep -A2 "State Space Explored" $@.run | tail -1 | sed "s/^[[:space:]]*/$*: /"; \
	mv $@.run $@

# Wherever the top Makefile includes this file, its default goal stays its own.
.DEFAULT_GOAL := $(MODEL_GOAL)
