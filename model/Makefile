# Protocol models

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

MODELS := link_messages step_pipeline

# Every state of the message model must have a move that changes it. The
# step pipeline always has a next cycle, so only a stuck state counts there.
DEADLOCK_link_messages := stuttering
DEADLOCK_step_pipeline := stuck

.PHONY: all model clean
.SECONDARY:
all model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Fail on an error, a deadlock, a crash or the time limit.
$(BUILD)/%.pass: $(BUILD)/%
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "FAIL $* (exit $$status after $$((end - start)) s, see $(BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "PASS $* in $$((end - start)) s"
	@touch $@

clean:
	rm -rf $(BUILD)
