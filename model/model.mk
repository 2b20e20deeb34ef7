# ============================================================================
# model.mk : Murphi checks of the retry protocol
# ============================================================================
#
# Included by the root Makefile and run outside CI. A model passes when its
# checker ends with "No error found" within the time limit. A fault switch set
# in a copy must make the checker stop on the property that the switch breaks,
# which shows that the property can fail. The copies drop their cover
# statements, because a cover that a fault makes unreachable would be reported
# before a liveness failure.

MODEL_OUT     := build/h_model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456
MODEL_CC      := cc -std=c11 -O2 -mcx16
comma         := ,

.PHONY: model model-pass model-faults

model: model-pass model-faults

# ----------------------------------------------------------------------------
# Checker build and run
# ----------------------------------------------------------------------------
# $(call model_run,NAME,SOURCE): generate, compile and run one checker, leaving
# its exit code in NAME.rc and its output in NAME.log
define model_run
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) --output $(MODEL_OUT)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
	echo $$? > $(MODEL_OUT)/$(1).rc; \
	echo "$(1): exit $$(cat $(MODEL_OUT)/$(1).rc) after $$(( $$(date +%s) - start )) s"
endef

# $(call model_pass,NAME,SOURCE)
define model_pass
	$(call model_run,$(1),$(2))
	@rc=$$(cat $(MODEL_OUT)/$(1).rc); \
	if [ "$$rc" = 124 ]; then echo "$(1): FAIL, not finished in $(MODEL_LIMIT) s"; exit 1; fi; \
	grep -A 3 '^State Space Explored' $(MODEL_OUT)/$(1).log | grep 'states,' || { echo "$(1): FAIL, no state count"; exit 1; }; \
	if [ "$$rc" != 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  grep -A 3 'error trace for\|not hit\|violated' $(MODEL_OUT)/$(1).log | head -20; \
	  echo "$(1): FAIL"; exit 1; \
	fi; \
	echo "$(1): PASS"
endef

# $(call model_fault,NAME,SOURCE,SWITCH,VALUE,EXPECTED), EXPECTED being an
# extended regular expression because four threads may meet the errors of one
# fault in any order
define model_fault
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^\(  $(3) *:\) *[0-9]*;/\1 $(4);/' -e '/^ *cover "/d' $(2) > $(MODEL_OUT)/$(1).m
	@grep -q '^  $(3) *: $(4);' $(MODEL_OUT)/$(1).m || { echo "$(1): switch $(3) not found"; exit 1; }
	$(call model_run,$(1),$(MODEL_OUT)/$(1).m)
	@rc=$$(cat $(MODEL_OUT)/$(1).rc); \
	if [ "$$rc" = 124 ]; then echo "$(1): FAIL, not finished in $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ "$$rc" = 0 ] || ! grep -qE '$(5)' $(MODEL_OUT)/$(1).log; then \
	  grep -A 3 'error trace for\|not hit\|violated' $(MODEL_OUT)/$(1).log | head -20; \
	  echo '$(1): FAIL, expected: $(5)'; exit 1; \
	fi; \
	echo '$(1): PASS, stops on: $(5)'
endef

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
model-pass:
	$(call model_pass,rbm_messages,model/rbm_messages.m)
	$(call model_pass,rbm_pipeline,model/rbm_pipeline.m)

# ----------------------------------------------------------------------------
# Fault switches
# ----------------------------------------------------------------------------
model-faults:
	$(call model_fault,messages_event_issue,model/rbm_messages.m,EVENT_ISSUE,1,liveness property "every flagged source recovers" violated)
	$(call model_fault,messages_head_bypass,model/rbm_messages.m,HEAD_BYPASS,1,retry grant out of NACK order)
	$(call model_fault,messages_header_class,model/rbm_messages.m,HEADER_CLASS,1,invariant "class quota respected" failed)
	$(call model_fault,messages_drop_entry,model/rbm_messages.m,DROP_ENTRY,1,invariant "flagged source is listed or in the table$(comma) never both" failed)
	$(call model_fault,pipeline_forward_issue,model/rbm_pipeline.m,FORWARD_ISSUE,0,invariant "(reservations backed by free slots|class quota respected)" failed)
	$(call model_fault,pipeline_forward_unflag,model/rbm_pipeline.m,FORWARD_UNFLAG,0,NACK reason 1 for a source that is not flagged)
	$(call model_fault,pipeline_revalidate,model/rbm_pipeline.m,REVALIDATE,0,retried request on a freed entry)
	$(call model_fault,pipeline_count_follows,model/rbm_pipeline.m,COUNT_FOLLOWS,0,invariant "count follows the source" failed)
	$(call model_fault,pipeline_event_issue,model/rbm_pipeline.m,EVENT_ISSUE,1,liveness property "every flagged source recovers" violated)
