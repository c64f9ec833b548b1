# static drop at every placement of the block on the chip that the integration notes allow

BUILD ?= build/txd
SIGNOFF_CONFIG ?= signoff/txd_1200.toml
BIN_CONFIG ?= signoff/txd.toml
IR_OUT ?= build/signoff/ir_phases

# Each run is mostly one thread (workload, power, then one net at a time), so six runs of
# one thread go side by side beside the sign-off runs of make release (eight threads).
IR_JOBS := 6
IR_THREADS := 1

# both configurations by default; SIGNOFF_CONFIG=signoff/txd.toml alone gives the bin
IR_CONFIGS ?= $(SIGNOFF_CONFIG) $(filter-out $(SIGNOFF_CONFIG),$(BIN_CONFIG))

# a variant is an orientation, then vss for VSS at (25, 25) of the array, and xN or yN
# for the array moved N um east or north
IR_ORIENTS := r0 mx my r180
IR_ALL_VARIANTS := $(foreach base,$(foreach orient,$(IR_ORIENTS),$(orient) $(orient)_vss),$(base) $(base)_x25 $(base)_y25 $(base)_x25_y25)

# The Integration notes quote both settings. A placement is allowed when the grade's drop is at
# most IR_BAR on both nets, a tenth under the 3% limit of record to leave room for more current.
IR_BAR := 2.7
IR_LIMIT := 3
IR_RULE_CONFIG := signoff/txd_1200.toml

# Placements that a chip floorplan may already rest on: the 28 that release 3.1 allowed and the four
# that release 4.0 added. On the grade each must be within the bar, or the run fails.
IR_ALLOWED_31 := $(filter-out mx mx_vss r180_x25 r180_vss_x25,$(IR_ALL_VARIANTS))
IR_ALLOWED_40 := mx mx_vss r180_x25 r180_vss_x25

# A placement leaves the required list only by being named here, with the reason and its best
# figure, and the run then fails unless the grade's drop there is over the bar. None is excluded.
IR_EXCLUDED :=

IR_REQUIRED := $(filter-out $(IR_EXCLUDED),$(sort $(IR_ALLOWED_31) $(IR_ALLOWED_40)))

# every placement runs, the excluded ones too, so that the table can hold the list to the bar
IR_VARIANTS ?= $(IR_ALL_VARIANTS)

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

ir_name = $(basename $(notdir $1))

# IR_PLANT names a command that is given each feed file before its run, for a planted fault

# A run leaves about 560 MB, which filled the disk once at 64 runs, so its copies of the
# layout, netlist and parasitics and its compiled workload are taken out. The report, logs
# and the voltage and current files stay, about 140 MB.
ir_trim = find $1 \( -name '*.odb' -o -name '*.def' -o -name '*.spef' -o -name '*.v' -o -name flat.sv \
  -o -name activity.tcl -o -name obj \) -prune -exec rm -rf {} +

# A run whose drop is over the limit exits 1, so its status is left to the table, which
# also fails on a run that left no figures.
define ir_variant_rule
.PHONY: ir-phase-$(call ir_name,$1)-$2
ir-phase-$(call ir_name,$1)-$2:
	@mkdir -p $(IR_OUT)/$(call ir_name,$1)
	python3 scripts/bump_sources.py --def $(BUILD)/final/txd.def $(strip $(call ir_feed_options,$2)) --out $(IR_OUT)/$(call ir_name,$1)/$2.toml
	$(if $(IR_PLANT),$(IR_PLANT) $(IR_OUT)/$(call ir_name,$1)/$2.toml)
	rm -rf $(IR_OUT)/$(call ir_name,$1)/$2
	-signoff run $1 -D layout=$(BUILD) -D bumps=$(IR_OUT)/$(call ir_name,$1)/$2.toml --only ir -j $(IR_THREADS) \
	  --out $(IR_OUT)/$(call ir_name,$1)/$2
	$(call ir_trim,$(IR_OUT)/$(call ir_name,$1)/$2)

endef

$(foreach config,$(IR_CONFIGS),$(foreach variant,$(IR_VARIANTS),$(eval $(call ir_variant_rule,$(config),$(variant)))))

IR_RUNS := $(foreach config,$(IR_CONFIGS),$(foreach variant,$(IR_VARIANTS),ir-phase-$(call ir_name,$(config))-$(variant)))

.PHONY: ir-phases ir-table

# judges the layout that is there and builds none; the runs go side by side in a make of
# their own, so that the job count stays pinned when release calls this without -j
ir-phases:
	@test -f $(BUILD)/final/txd.def || { echo "ir-phases: no $(BUILD)/final/txd.def"; exit 1; }
	rm -f $(foreach config,$(IR_CONFIGS),$(IR_OUT)/$(call ir_name,$(config)).txt)
	-$(MAKE) --no-print-directory -k -O -j $(IR_JOBS) $(IR_RUNS)
	@$(MAKE) --no-print-directory ir-table

# the tables of the runs that are there
ir-table:
	@failed=""; \
	for config in $(IR_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  python3 scripts/ir_phases.py --config $$config --runs $(IR_OUT)/$$name --layout $(BUILD) \
	    --limit $(IR_LIMIT) --bar $(IR_BAR) --required "$(IR_REQUIRED)" --excluded "$(IR_EXCLUDED)" \
	    $$([ $$config = $(IR_RULE_CONFIG) ] && echo --rule) \
	    --out $(IR_OUT)/$$name.txt $(IR_VARIANTS) || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "ir-phases: FAIL in$$failed"; exit 1; fi; \
	echo "ir-phases: PASS, $(words $(IR_RUNS)) runs, $(words $(IR_REQUIRED)) required placements within $(IR_BAR)%, excluded: $(or $(IR_EXCLUDED),none)"
