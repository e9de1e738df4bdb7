MODEL_DIR := $(BUILD)/model
MODEL_NAMES := grf_messages grf_pipeline
MODEL_FAULTS_grf_messages := 1 2 3 4 5
MODEL_FAULTS_grf_pipeline := 1 2 3 4 5 6 7 8 9 10
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model model-faults
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(foreach variant,0 $(MODEL_FAULTS_$(name)),$(MODEL_DIR)/$(name)-$(variant).c))

# variant 0 is the design, any other injects a fault
$(MODEL_DIR)/%.c: model/grf_messages.m model/grf_pipeline.m
	mkdir -p $(MODEL_DIR)
	name=$(word 1,$(subst -, ,$*)); variant=$(or $(word 2,$(subst -, ,$*)),0); \
	sed "s/^  INJECT_FAULT: 0;/  INJECT_FAULT: $$variant;/" model/$$name.m > $(MODEL_DIR)/$*.m
	rumur $(RUMUR_FLAGS) --output $@ $(MODEL_DIR)/$*.m

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name)-0.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name-0.bin > $(MODEL_DIR)/$$name-0.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^\t\([0-9]*\) states,.*/\1/p' $(MODEL_DIR)/$$name-0.log); \
	  if [ $$code -eq 124 ]; then \
	    echo "MODEL FAIL $$name: over $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name-0.log; then \
	    echo "MODEL FAIL $$name: see $(MODEL_DIR)/$$name-0.log"; status=1; \
	  else \
	    echo "MODEL PASS $$name: $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$status

model-faults: $(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(MODEL_DIR)/$(name)-$(fault).bin))
	@status=0; \
	for run in $(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(name)-$(fault))); do \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$run.bin > $(MODEL_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  message=$$(grep -A2 'error trace for' $(MODEL_DIR)/$$run.log | sed -n '3s/^\t*//p'); \
	  steps=$$(grep -c '^Rule ' $(MODEL_DIR)/$$run.log); \
	  if [ $$code -ne 124 ] && grep -q 'error(s) found' $(MODEL_DIR)/$$run.log; then \
	    echo "FAULT CAUGHT $$run after $$steps steps: $$message"; \
	  else \
	    echo "FAULT MISSED $$run: see $(MODEL_DIR)/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
