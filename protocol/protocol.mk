PROTOCOL_BUILD ?= build/protocol
PROTOCOL_RUN = PROTOCOL_BUILD=$(PROTOCOL_BUILD) sh protocol/run.sh

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# messages
	$(PROTOCOL_RUN) aru_messages messages pass
	$(PROTOCOL_RUN) aru_messages messages_ahead "duplicate count for an original packet" \
	  's/^  WINDOW : SLOTS;/  WINDOW : 2 * SLOTS;/'
	$(PROTOCOL_RUN) aru_messages messages_no_hold "copy of a packet written twice" \
	  's/^  HOLD_ENABLE : 1;/  HOLD_ENABLE : 0;/'
	$(PROTOCOL_RUN) aru_messages messages_sync_reset_low "copy of a packet written twice" \
	  's/^  SYNC_RESET_VALUE : true;/  SYNC_RESET_VALUE : false;/'
	$(PROTOCOL_RUN) aru_messages messages_broken_stream "deadlock" \
	  's/^  STREAM_BREAKS_RULE : 0;/  STREAM_BREAKS_RULE : 1;/; s/^  RESETS : 2;/  RESETS : 0;/'
	grep -q '^fab_waiting:true' $(PROTOCOL_BUILD)/messages_broken_stream.log

# schedule
	$(PROTOCOL_RUN) aru_schedule schedule pass
	$(PROTOCOL_RUN) aru_schedule schedule_sustained pass \
	  's/^  SUSTAINED : 0;/  SUSTAINED : 1;/'
	$(PROTOCOL_RUN) aru_schedule schedule_free_early "unread data overwritten" \
	  's/^  FREE_EARLY : 0;/  FREE_EARLY : 1;/'
	$(PROTOCOL_RUN) aru_schedule schedule_credit_slack "credits never negative" \
	  's/^  CREDIT_SLACK : 0;/  CREDIT_SLACK : 1;/'
	$(PROTOCOL_RUN) aru_schedule schedule_slow_scalar "idle run too long" \
	  's/^  SUSTAINED : 0;/  SUSTAINED : 1;/; s/^  SCALAR_CYCLES : 2;/  SCALAR_CYCLES : 5;/'
