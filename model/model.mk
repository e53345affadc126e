# protocol models in Murphi, checked with rumur (outside CI)
MODEL_DIR ?= build/model
MODEL_SOURCE := model/murphi
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16

# runs that must pass: name, model, constants changed
model_pass := \
  messages:messages: \
  messages_reset:messages:CORE_RESET=true \
  pipeline:pipeline:AS_BUILT=false \
  pipeline_one_tracker:pipeline:AS_BUILT=false,TRACKERS=1,SCRUBBER=false,CHECK_LIVENESS=true \
  pipeline_one_id:pipeline:AS_BUILT=false,IDS=1,CHECK_LIVENESS=true \
  pipeline_as_built:pipeline:SCRUBBER=false \
  pipeline_as_built_one_id:pipeline:IDS=1,SCRUBBER=false,CHECK_LIVENESS=true \
  pipeline_as_built_scrub:pipeline:IDS=1,SCRUB_ONCE=true \
  pipeline_as_built_victim_entries:pipeline:SETS=1,WAYS=4,TAGS=8,TRACKERS=4,IDS=1,VICTIM_ENTRIES=2,SCRUBBER=false,DIRTY_START=true \
  pipeline_cancel:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true \
  pipeline_cancel_fill:pipeline_scrub_cancel:SCRUB_ONCE=true,AGE_LIMIT=3,CROSSBAR_WRITES=false,CHECK_LIVENESS=true \
  pipeline_cancel_one_tracker:pipeline_scrub_cancel:IDS=1,TRACKERS=1,SCRUB_ONCE=true,CHECK_LIVENESS=true

# runs with one rule switched off, each of which must fail with the message named below
model_fail := \
  messages_no_victim_stall:messages:VICTIM_LINE_STALL=false \
  messages_victim_after_fill_request:messages:ONE_COMMAND=false \
  pipeline_original:pipeline:AS_BUILT=false,TAG_WRITE_IN_PIPELINE=false,COUNT_S2_REQUEST=false \
  pipeline_original_one_tracker:pipeline:AS_BUILT=false,TAG_WRITE_IN_PIPELINE=false,COUNT_S2_REQUEST=false,TRACKERS=1,SCRUBBER=false \
  pipeline_fill_tag_update:pipeline:AS_BUILT=false,TAG_WRITE_IN_PIPELINE=false,SCRUBBER=false \
  pipeline_no_s2_count:pipeline:AS_BUILT=false,COUNT_S2_REQUEST=false,TRACKERS=1,SCRUBBER=false \
  pipeline_no_scrub_aging:pipeline:AS_BUILT=false,SCRUB_AGING=false \
  pipeline_trackers_through_s1:pipeline:AS_BUILT=false,TRACKERS_BYPASS_S1=false \
  pipeline_no_victim_stall:pipeline:AS_BUILT=false,VICTIM_LINE_STALL=false,TAG_WRITE_IN_PIPELINE=false,SCRUBBER=false \
  pipeline_no_scrub_set_stall:pipeline:AS_BUILT=false,S2_SET_STALL_ON_SCRUB=false \
  pipeline_victim_after_fill_request:pipeline:AS_BUILT=false,VICTIM_BEFORE_FILL_REQUEST=false \
  pipeline_as_built_no_claim_stall:pipeline:IDS=1,SCRUBBER=false,FILL_CLAIM_STALL=false \
  pipeline_as_built_fill_on_write_hit:pipeline:IDS=1,SCRUBBER=false,FILL_AFTER_S3_WRITE_HIT=false \
  pipeline_as_built_no_fill_hold:pipeline:IDS=1,SCRUBBER=false,FILL_HOLD=false \
  pipeline_as_built_no_buffer_way:pipeline:IDS=1,SCRUBBER=false,BUFFER_RESERVES_WAY=false \
  pipeline_as_built_early_reuse:pipeline:IDS=1,SCRUBBER=false,REUSE_AFTER_SECOND_BEAT=false \
  pipeline_as_built_victim_read_after_s1:pipeline:TAGS=3,IDS=1,SCRUBBER=false,VICTIM_READ_BEFORE_S1=false \
  pipeline_as_built_no_entry_reservation:pipeline:SETS=1,WAYS=4,TAGS=8,TRACKERS=4,IDS=1,VICTIM_ENTRIES=2,SCRUBBER=false,DIRTY_START=true,VICTIM_ENTRY_RESERVED=false \
  pipeline_cancel_not_in_check:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,CANCEL_IN_CHECK=false \
  pipeline_cancel_write_keeps_write_back:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,CANCEL_PENDING_BY_WRITE=false \
  pipeline_cancel_by_read:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,CANCEL_BY_WRITE_ONLY=false \
  pipeline_cancel_fill_any_way:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,FILL_CANCEL_WAY_COMPARE=false \
  pipeline_cancel_grant_same_cycle:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,GRANT_YIELDS_TO_CANCEL=false \
  pipeline_cancel_fill_ignored:pipeline_scrub_cancel:SCRUB_ONCE=true,AGE_LIMIT=3,CROSSBAR_WRITES=false,CANCEL_BY_FILL=false \
  pipeline_cancel_fill_one_id:pipeline_scrub_cancel:IDS=1,SCRUB_ONCE=true,AGE_LIMIT=3,CROSSBAR_WRITES=false

model_expect_messages_no_victim_stall := invariant "one writer per line" failed
model_expect_messages_victim_after_fill_request := victim data is the last write of its line
model_expect_pipeline_original := invariant "line held nowhere else is current in memory" failed
model_expect_pipeline_original_one_tracker := miss in S2 finds no free fill tracker
model_expect_pipeline_fill_tag_update := invariant "line held nowhere else is current in memory" failed
model_expect_pipeline_no_s2_count := miss in S2 finds no free fill tracker
model_expect_pipeline_no_scrub_aging := invariant "demand traffic never passes an aged scrub access" failed
model_expect_pipeline_trackers_through_s1 := deadlock
model_expect_pipeline_no_victim_stall := hit on a way that a fill reserves
model_expect_pipeline_no_scrub_set_stall := invariant "one writer per line" failed
model_expect_pipeline_victim_after_fill_request := victim data is the last write of its line
model_expect_pipeline_as_built_no_claim_stall := invariant "one writer per line" failed
model_expect_pipeline_as_built_fill_on_write_hit := two data macro accesses in one cycle
model_expect_pipeline_as_built_no_fill_hold := hit on a way that a fill reserves
model_expect_pipeline_as_built_no_buffer_way := invariant "one writer per line" failed
model_expect_pipeline_as_built_early_reuse := command reuses a tracker number whose fill is still arriving
model_expect_pipeline_as_built_victim_read_after_s1 := two data macro accesses in one cycle
model_expect_pipeline_as_built_no_entry_reservation := victim read finds no victim buffer entry reserved
model_expect_pipeline_cancel_not_in_check := invariant "one writer per line" failed
model_expect_pipeline_cancel_write_keeps_write_back := invariant "one writer per line" failed
model_expect_pipeline_cancel_by_read := invariant "no correction is lost" failed
model_expect_pipeline_cancel_fill_any_way := invariant "no correction is lost" failed
model_expect_pipeline_cancel_grant_same_cycle := cancel meets a write-back already issued
model_expect_pipeline_cancel_fill_ignored := scrub write-back lands over newer data

# not a rule switched off: with one id no fill drops a pending write-back, so that scenario
# check must fail
model_expect_pipeline_cancel_fill_one_id := cover "a fill cancels a pending scrub write-back" not hit

# with the fill's own tag update the fill races are found first, so these two runs list 100
# counterexamples, and the victim-line failure must be among them only when its stall is off
model_flags_pipeline_fill_tag_update := --max-errors 100
model_absent_pipeline_fill_tag_update := hit on a way that a fill reserves
model_flags_pipeline_no_victim_stall := --max-errors 100

# without the fill hold, a write hit on the held line breaks the writer count first
model_flags_pipeline_as_built_no_fill_hold := --max-errors 100

# eight lines of one set spend most of the time in the permutations kept for traces, which a
# passing run does not print
model_flags_pipeline_as_built_victim_entries := --scalarset-schedules off

# the late change in which a demand write or a fill cancels a pending scrub write-back is a
# patch on the pipeline model, applied to a copy
$(MODEL_DIR)/pipeline_scrub_cancel.m: $(MODEL_SOURCE)/pipeline.m model/murphi/pipeline-scrub-cancel.patch
	@mkdir -p $(MODEL_DIR)
	patch --quiet --output=- $< model/murphi/pipeline-scrub-cancel.patch > $@.new
	mv $@.new $@

model_generated := pipeline_scrub_cancel

model_name = $(word 1,$(subst :, ,$(1)))
model_file = $(word 2,$(subst :, ,$(1)))
model_source = $(if $(filter $(call model_file,$(1)),$(model_generated)),$(MODEL_DIR),$(MODEL_SOURCE))/$(call model_file,$(1)).m
model_edits = $(subst $(model_comma), ,$(word 3,$(subst :, ,$(1))))
model_comma := ,
model_threads = $(if $(filter $(1),$(model_pass)),$(MODEL_THREADS),1)
model_check = $(if $(filter $(1),$(model_pass)),$(call model_check_pass,$(1)),$(call model_check_fail,$(1)))

# $(call model_run,RUN,PREVIOUS): one run, after PREVIOUS so that no two runs share the machine
define model_run
$(MODEL_DIR)/$(call model_name,$(1)).result: $(call model_source,$(1)) model/model.mk | $(2)
	@mkdir -p $(MODEL_DIR)
	cp $$< $(MODEL_DIR)/$(call model_name,$(1)).m
	$(foreach edit,$(call model_edits,$(1)),sed -i 's/^  $(word 1,$(subst =, ,$(edit))): [a-z0-9]*;/  $(word 1,$(subst =, ,$(edit))): $(word 2,$(subst =, ,$(edit)));/' $(MODEL_DIR)/$(call model_name,$(1)).m && grep -q '^  $(word 1,$(subst =, ,$(edit))): $(word 2,$(subst =, ,$(edit)));' $(MODEL_DIR)/$(call model_name,$(1)).m && ) true
	rumur --threads $(call model_threads,$(1)) --pack-state off $(model_flags_$(call model_name,$(1))) --output $(MODEL_DIR)/$(call model_name,$(1)).c $(MODEL_DIR)/$(call model_name,$(1)).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(call model_name,$(1)) $(MODEL_DIR)/$(call model_name,$(1)).c -lpthread
	@start=$$$$(date +%s); \
	./$(MODEL_DIR)/$(call model_name,$(1)) > $(MODEL_DIR)/$(call model_name,$(1)).log; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states,' $(MODEL_DIR)/$(call model_name,$(1)).log | tail -1 | cut -d' ' -f1); \
	$(call model_check,$(1)); \
	echo "$(call model_name,$(1)) $$$${verdict} $$$${states} states $$$${seconds} s" | tee $$@
endef

model_check_pass = \
  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$(call model_name,$(1)).log; then \
    verdict=passed; \
  else \
    echo '$(call model_name,$(1)): model check failed, see $(MODEL_DIR)/$(call model_name,$(1)).log'; \
    exit 1; \
  fi

model_check_fail = \
  if [ $$$$status -ne 0 ] \
     && grep -qF '$(model_expect_$(call model_name,$(1)))' $(MODEL_DIR)/$(call model_name,$(1)).log \
     $(if $(model_absent_$(call model_name,$(1))),&& ! grep -qF '$(model_absent_$(call model_name,$(1)))' $(MODEL_DIR)/$(call model_name,$(1)).log); then \
    verdict=failed-as-expected; \
  else \
    echo '$(call model_name,$(1)): expected the failure $(model_expect_$(call model_name,$(1))), see $(MODEL_DIR)/$(call model_name,$(1)).log'; \
    exit 1; \
  fi

model_all := $(model_pass) $(model_fail)
model_results := $(foreach run,$(model_all),$(MODEL_DIR)/$(call model_name,$(run)).result)
model_before := none $(model_results)

$(foreach index,$(shell seq 1 $(words $(model_all))),\
  $(eval $(call model_run,$(word $(index),$(model_all)),$(filter-out none,$(word $(index),$(model_before))))))

model: $(model_results)
	@cat $(model_results)

.PHONY: model
