# MURPHI MODELS
# Run outside CI with `make model`. Needs rumur and a C compiler.

MODEL_DIR := build/model
MODEL_SOURCES := model/nx_messages.m model/nx_scoreboard.m
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --threads 2 --deadlock-detection off
MODEL_SECONDS := 300

# Each reviewed flaw, switched back on, must give its counterexample.
MODEL_FLAWS := \
  nx_scoreboard:BYPASS:false:no_fire_lost_or_doubled \
  nx_scoreboard:REEVALUATE:false:no_partition_left_holding_its_whole_mask \
  nx_scoreboard:PASS:false:no_partition_left_holding_its_whole_mask \
  nx_messages:OLD_IDLE:true:orderly_power-down \
  nx_messages:OLD_CLAMP:true:its_value_write_was_clamped \
  nx_messages:OLD_POWER_UP:true:the_regulator_did_not_cause

.PHONY: model model-tools model-flaws

model: model-tools $(MODEL_DIR)/nx_messages.pass $(MODEL_DIR)/nx_scoreboard.pass model-flaws

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }

$(MODEL_DIR)/%.pass: model/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -A3 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_DIR)/$*.log; echo "model: $* failed, see $(MODEL_DIR)/$*.log"; exit 1; fi
	@touch $@

# Each flaw is a copy with one switch changed; the copy must change and the run must fail on the named check.
model-flaws: model-tools
	@mkdir -p $(MODEL_DIR)
	@for flaw in $(MODEL_FLAWS); do \
	  name=$$(echo $$flaw | cut -d: -f1); switch=$$(echo $$flaw | cut -d: -f2); \
	  value=$$(echo $$flaw | cut -d: -f3); expect=$$(echo $$flaw | cut -d: -f4 | tr _ ' '); \
	  base=$(MODEL_DIR)/$${name}_$$switch; \
	  sed -E "s/^(  $$switch:) (true|false);/\1 $$value;/" model/$$name.m > $$base.m; \
	  if cmp -s model/$$name.m $$base.m; then echo "model: switch $$switch not found in $$name"; exit 1; fi; \
	  rumur $(MODEL_RUMUR_FLAGS) --output $$base.c $$base.m >/dev/null || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || exit 1; \
	  status=0; timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$switch ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -q "$$expect" $$base.log; then \
	    echo "model: $$name with $$switch = $$value did not fail on '$$expect'"; exit 1; fi; \
	  echo "model: $$name with $$switch = $$value fails as expected:"; grep -A2 'error trace for' $$base.log | sed -n 3p; \
	done
