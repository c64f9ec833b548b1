# static drop at other bump alignments and orientations of the block on the chip

BUILD ?= build/txd
SIGNOFF_CONFIG ?= signoff/txd_1200.toml
IR_OUT ?= build/signoff
IR_FEEDS := $(IR_OUT)/ir_phases
IR_THREADS := 4

# a variant is an orientation, then vss for VSS at (25, 25) of the array, and xN or yN
# for the array moved N um east or north
IR_VARIANTS ?= r0 r0_vss r0_x25 r0_vss_x25 r0_y25 r0_vss_y25 r0_x25_y25 r0_vss_x25_y25 \
  mx mx_vss my my_vss r180 r180_vss

IR_ORIENT_r0 := R0
IR_ORIENT_mx := MX
IR_ORIENT_my := MY
IR_ORIENT_r180 := R180

ir_words = $(subst _, ,$1)
ir_feed_options = --orient $(or $(IR_ORIENT_$(firstword $(call ir_words,$1))),$(error unknown orientation in $1)) \
  $(if $(filter-out vss x% y%,$(wordlist 2,9,$(call ir_words,$1))),$(error unknown part in $1)) \
  $(if $(filter vss,$(call ir_words,$1)),--phase VSS) \
  $(patsubst x%,--offset-x %,$(filter x%,$(call ir_words,$1))) \
  $(patsubst y%,--offset-y %,$(filter y%,$(call ir_words,$1)))

# a run whose drop is over the limit exits 1, so its status is left to the table, which
# also fails on a run that left no figures
define ir_run
	python3 scripts/bump_sources.py --def $(BUILD)/final/txd.def $(strip $(call ir_feed_options,$1)) --out $(IR_FEEDS)/$1.toml
	rm -rf $(IR_OUT)/ir_$1
	-signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD) -D bumps=$(IR_FEEDS)/$1.toml --only ir -j $(IR_THREADS) --out $(IR_OUT)/ir_$1

endef

.PHONY: ir-phases

# judges the layout that is there and builds none
ir-phases:
	@test -f $(BUILD)/final/txd.def || { echo "ir-phases: no $(BUILD)/final/txd.def"; exit 1; }
	@mkdir -p $(IR_FEEDS)
	rm -f $(IR_OUT)/ir_phases.txt
	$(foreach variant,$(IR_VARIANTS),$(call ir_run,$(variant)))
	python3 scripts/ir_phases.py --runs $(IR_OUT) --feeds $(IR_FEEDS) --layout $(BUILD) --out $(IR_OUT)/ir_phases.txt $(IR_VARIANTS)
