model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_SOURCE := model/murphi
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc

# each run is a model with some of its constants set
MODEL_RUNS := tracker_w2 tracker_w1 tracker_one tracker_lengths pipeline

tracker_w2_model := tracker
tracker_w2_set :=
tracker_w1_model := tracker
tracker_w1_set := WINDOW=1 RESULT_LOSS=false
tracker_one_model := tracker
tracker_one_set := CHILDREN=1 CHILD_LOSS=false
tracker_lengths_model := tracker
tracker_lengths_set := LENGTH_FAULT=true CUTS=false CHILD_LOSS=false
pipeline_model := pipeline
pipeline_set :=

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach s,$(1),-e 's/^  $(call model_name,$(s)) : .*;/  $(call model_name,$(s)) : $(call model_value,$(s));/')

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) is not installed"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(call model_sed,$($*_set)) $(MODEL_SOURCE)/$($*_model).m > $(MODEL_BUILD)/$*.m
	@for s in $($*_set); do \
	  grep -q "^  $${s%%=*} : $${s#*=};" $(MODEL_BUILD)/$*.m || { echo "model: constant $${s%%=*} not found in $($*_model).m"; exit 1; }; \
	done
	$(RUMUR) --threads 2 --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E 'No error found|error\(s\) found|rules fired in' $(MODEL_BUILD)/$*.log | tail -n 2; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

.DEFAULT_GOAL := $(model_default_goal)
