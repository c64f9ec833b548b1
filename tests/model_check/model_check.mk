# model check: two copies on one top, timing models against flat timing

MODEL_CHECK_WORK ?= $(BUILD)/model_check
MODEL_CHECK_VIEWS ?= $(BUILD)/views
MODEL_CHECK_THREADS := 4
MODEL_CHECK_SESSIONS := func_ss func_ff shift_ss shift_ff

# clock buffers ahead of the top registers, so that they see about the block's insertion delay
MODEL_CHECK_DELAY_STAGES := 7

# a model may show at most this much more slack than flat timing, or this much less; the hand-off
# notes derive both
MODEL_CHECK_OPTIMISM := 2.0
MODEL_CHECK_PESSIMISM := 5.0

MODEL_LIB_func_ss ?= $(MODEL_CHECK_VIEWS)/txd_ss.lib
MODEL_LIB_func_ff ?= $(MODEL_CHECK_VIEWS)/txd_ff.lib
MODEL_LIB_shift_ss ?= $(MODEL_CHECK_VIEWS)/txd_shift_ss.lib
MODEL_LIB_shift_ff ?= $(MODEL_CHECK_VIEWS)/txd_shift_ff.lib

.PHONY: model-check

# one session a mode, corner and view; a session that fails or finds no model leaves no results,
# which the comparison then reports
define model_check_session
	rm -f $(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).slack $(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).missing
	@if [ "$(3)" = model ] && [ ! -f "$(MODEL_LIB_$(1)_$(2))" ]; then \
	  echo "no $(1)-mode model at $(MODEL_LIB_$(1)_$(2))" > $(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).missing; \
	  echo "model-check: no $(1)-mode model at $(MODEL_LIB_$(1)_$(2))"; \
	else \
	  MODEL_CHECK_MODE=$(1) MODEL_CHECK_CORNER=$(2) MODEL_CHECK_VIEW=$(3) MODEL_CHECK_WORK=$(MODEL_CHECK_WORK) \
	  MODEL_CHECK_LIB=$(MODEL_LIB_$(1)_$(2)) MODEL_CHECK_NETLIST=$(MODEL_CHECK_VIEWS)/txd.v \
	  MODEL_CHECK_SPEF=$(MODEL_CHECK_VIEWS)/txd.spef MODEL_CHECK_OUT=$(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).slack \
	  THREADS=$(MODEL_CHECK_THREADS) $(PNR_RUN) tests/model_check/time_top.tcl > $(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	  || (echo "model-check: $(1) $(2) $(3) session failed"; tail -5 $(MODEL_CHECK_WORK)/$(1)_$(2)_$(3).log); \
	fi

endef

model-check:
	@mkdir -p $(MODEL_CHECK_WORK)
	python3 tests/model_check/make_top.py --netlist $(MODEL_CHECK_VIEWS)/txd.v --spef $(MODEL_CHECK_VIEWS)/txd.spef \
	  --delay-stages $(MODEL_CHECK_DELAY_STAGES) --out $(MODEL_CHECK_WORK)/txd_pair.v \
	  --out-spef $(MODEL_CHECK_WORK)/txd_pair.spef --boundary $(MODEL_CHECK_WORK)/txd_pair.ports
	$(foreach session,$(MODEL_CHECK_SESSIONS),$(foreach view,model flat, \
	  $(call model_check_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(view))))
	python3 tests/model_check/compare.py --work $(MODEL_CHECK_WORK) --sessions "$(MODEL_CHECK_SESSIONS)" \
	  --optimism $(MODEL_CHECK_OPTIMISM) --pessimism $(MODEL_CHECK_PESSIMISM) --report $(MODEL_CHECK_WORK)/model_check.rpt
