# MODEL CHECKING
# Every check runs on each call. A check passes when its verifier ends as
# expected within MODEL_LIMIT seconds, with no error or, for a broken
# setting, with the error named. Each model's checks, compilation included,
# must also stay within MODEL_LIMIT seconds in total. A line gives the
# verifier's time and then the whole check's.

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(or $(BUILD),build)/murphi
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300
MODEL_CC ?= cc -O2 -mcx16
MODEL_TWO_QUEUE_DEPTH ?= 16

# check name, model, constants set, rumur options, threads, expected end
# (pass, or an error message without quotes)
define model_check
MODEL_RESULTS += $(MODEL_BUILD)/$(1).result
$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$(2).m $(MODEL_DIR)/model.mk model-force
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	@date +%s > $(MODEL_BUILD)/$(1).start
	@cp $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name : [^;]*;/  $$$$name : $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name : $$$$value;" $(MODEL_BUILD)/$(1).m \
	    || { echo "$(1): constant $$$$name not found in $(2).m"; exit 1; }; \
	done
	@rumur --quiet --colour off --threads $(5) --deadlock-detection stuck $(4) \
	  $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	@$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1) -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	total=$$$$(( $$$$(date +%s) - $$$$(cat $(MODEL_BUILD)/$(1).start) )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | tail -1); \
	verdict="FAIL, no verdict"; \
	if [ $$$$status -eq 124 ]; then \
	  verdict="FAIL, ran past $(MODEL_LIMIT) s"; \
	elif [ '$(6)' = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    verdict="pass"; \
	  else \
	    verdict="FAIL, exit $$$$status, see $(MODEL_BUILD)/$(1).log"; \
	  fi; \
	elif [ $$$$status -eq 1 ] && grep -qF -- '$(6)' $(MODEL_BUILD)/$(1).log; then \
	  verdict="fails as expected: $(6)"; \
	else \
	  verdict="FAIL, expected '$(6)', exit $$$$status, see $(MODEL_BUILD)/$(1).log"; \
	fi; \
	printf '%-30s %9s states %4s s %4s s  %s\n' $(1) "$$$${states:-none}" $$$$seconds $$$$total "$$$$verdict" | tee $$@.line; \
	case "$$$$verdict" in FAIL*) exit 1;; esac; \
	mv $$@.line $$@
endef

# MESSAGE MODEL
# Two queues are cut at a depth, which the verifier keeps exactly only on
# one thread. Broken settings also run on one thread, so that each gives
# its shortest trace.
$(eval $(call model_check,protocol_one_queue,rxp_protocol,QUEUES=1,,$(MODEL_THREADS),pass))
$(eval $(call model_check,protocol_two_queues,rxp_protocol,,--bound $(MODEL_TWO_QUEUE_DEPTH),1,pass))
$(eval $(call model_check,protocol_flush_window,rxp_protocol,QUEUES=1 REPORT_CARRIES_GEN=false REPORT_FLUSH=true CONFIG_WAITS_FOR_FLUSH=false DISABLED_WAITS_FOR_FLUSH=false,,1,credit runs at most D ahead of fetch))
$(eval $(call model_check,protocol_flush_hold_enabled_only,rxp_protocol,QUEUES=1 DISABLED_WAITS_FOR_FLUSH=false,,1,credit runs at most D ahead of fetch))
$(eval $(call model_check,protocol_next_slot_kept,rxp_protocol,QUEUES=1 ENABLE_CLEARS_NEXT_SLOT=false,,1,fill carries another descriptor than ring order gives its slot))
$(eval $(call model_check,protocol_packet_across_gen,rxp_protocol,QUEUES=1 CUT_PACKET_ON_NEW_GEN=false,,1,a packet takes buffers of two generations))
$(eval $(call model_check,protocol_no_look_below_credit,rxp_protocol,QUEUES=1 LOOK_WHILE_BELOW_CREDIT=false,,1,posted descriptors are cached once traffic stops))
$(eval $(call model_check,protocol_gen_reused,rxp_protocol,QUEUES=1 GEN_NOT_REUSED_IN_FLIGHT=false,,1,fill of an ended generation passes the generation check))
$(eval $(call model_check,protocol_reads_kept_at_reset,rxp_protocol,QUEUES=1 RESET_KEEPS_READS=true,,1,fill of an ended generation passes the generation check))
$(eval $(call model_check,protocol_row_lock,rxp_protocol,ROW_LOCK_ACROSS_ISSUE=true,,1,deadlock))

# PIPELINE MODEL
$(eval $(call model_check,cache_pipe,rxp_cache_pipe,,,$(MODEL_THREADS),pass))
$(eval $(call model_check,cache_pipe_no_two_ahead,rxp_cache_pipe,BYPASS_TWO_AHEAD=false,,1,written field differs from the atomic result))

.PHONY: model model-force
.NOTPARALLEL: model
model-force:

MODEL_BUDGET = awk -v limit=$(MODEL_LIMIT) -v model=$(1) \
  '{ sum += $$6 } END { printf "%s: %d s in all\n", model, sum; if (NR == 0 || sum > limit) exit 1 }' \
  $(filter $(MODEL_BUILD)/$(1)%,$(MODEL_RESULTS))

model: $(MODEL_RESULTS)
	@$(call MODEL_BUDGET,protocol)
	@$(call MODEL_BUDGET,cache_pipe)
