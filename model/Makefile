RUMUR ?= rumur
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/model

MODELS := visibility pipeline

.PHONY: model clean $(MODELS:%=run-%)

model: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }
	$(RUMUR) --threads $(THREADS) --pack-state off --colour off --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	cc -O3 -mcx16 -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and
# reports that it found no error.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "running $*"
	@status=0; timeout $(TIME_LIMIT) $< > $<.log 2>&1 || status=$$?; \
	sed -n '/^State Space Explored/,$$p' $<.log | grep . ; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "$*: FAILED (exit $$status), see $<.log"; exit 1; \
	fi; \
	echo "$*: passed"

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.log)
