# -----------------------------------------------------------------------------
# lp.mk : release 1.3, release 1.1 with its power recovered
# -----------------------------------------------------------------------------

# Release 1.3 lays out release 1.1's patched copy afresh in build/lp at the
# release clocks, with the release's scripts, release 1.1's frame and the
# power settings of flow/lp. Every target of the release flow runs with the
# derivative's folders and sources.
LP       = build/lp
LP_GROUP = $(LP)/group
LP_STRIP = $(LP)/strip

lp_levels = VARIANT=lp RTL="$(LP_RTL)" GROUP=$(LP_GROUP) STRIP=$(LP_STRIP) \
            SIGNOFF_OUT=$(LP)/signoff SIGNOFF_CONFIG=_lp CHECKS=$(LP)/checks \
            HANDOFF=$(LP)/handoff FOURSTATE=$(LP)/fourstate \
            FRAME_GROUP=$(G125_FRAMES)/group.txt FRAME_STRIP=$(G125_FRAMES)/strip.txt

.PHONY: lp-breakdown test-power-breakdown test-lp-compare lp-pictures
.PHONY: lp lp-layout lp-place lp-handoff lp-signoff lp-signoff-group lp-signoff-strip lp-group lp-strip \
        lp-source run-lp-source lp-estimate lp-compare lp-ci-place

# =============================================================================
# Patched copy
# =============================================================================

LP_SRC    = $(LP)/src
LP_SRC_IN = $(ECO_SRC_IN) $(wildcard lp/rtl.patch)
LP_RTL    = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL))

lp-source: eco-source
	@$(call fresh,$(LP)/source.stamp,$(LP_SRC_IN),$(LP_SRC)/rtl/fitter.sv) \
	  || $(MAKE) --no-print-directory run-lp-source

run-lp-source:
	rm -rf $(LP_SRC)
	mkdir -p $(LP)
	cp -r $(ECO_SRC) $(LP_SRC)
	$(if $(wildcard lp/rtl.patch),patch -p0 -d $(LP_SRC) --quiet --no-backup-if-mismatch < lp/rtl.patch)
	@scripts/stamp write $(LP)/source.stamp $(LP_SRC_IN)

# =============================================================================
# Layout
# =============================================================================

# Each level to a given stage: make lp-group LP_STAGE=cts-group
LP_STAGE ?=

lp-group: lp-source g125-frames
	@$(MAKE) --no-print-directory $(or $(LP_STAGE),abstract-group) $(lp_levels)

lp-strip: lp-group
	@$(MAKE) --no-print-directory $(or $(LP_STAGE),abstract-strip) $(lp_levels)

lp-layout: lp-source g125-frames
	@$(MAKE) --no-print-directory abstract-group abstract-strip $(lp_levels)

lp-handoff: lp-layout
	@$(MAKE) --no-print-directory handoff $(lp_levels) -o abstract-group -o abstract-strip

# The group placed without release 1.1's frame, for the landing checks'
# early run, which judges constraints and taps alone
lp-ci-place: lp-source
	@$(MAKE) --no-print-directory place-group $(lp_levels) GROUP=$(LP)/ci_group FRAME_GROUP=

# Placement of both levels, where the power settings are judged
lp-place: lp-source g125-frames
	@$(MAKE) --no-print-directory place-group $(lp_levels)
	@$(MAKE) --no-print-directory abstract-group place-strip $(lp_levels)

# =============================================================================
# Power estimate
# =============================================================================

# The workload power of a stage's layout at each level, with release 1.1's
# sign-off activity, beside the stage's slack: make lp-estimate LP_ESTIMATE=cts
LP_ESTIMATE ?= cts
LP_ACTIVITY  = $(ECO)/signoff

lp-estimate:
	@for level in group strip; do \
	  def=$(LP)/$$level/$(LP_ESTIMATE).def; \
	  spef=$$( [ $(LP_ESTIMATE) = final ] && echo $(LP)/$$level/final.spef ); \
	  [ -f $$def ] || { echo "lp-estimate: no layout $$def"; exit 1; }; \
	  mkdir -p $(LP)/estimate; \
	  ESTIMATE_LEVEL=$$level ESTIMATE_DEF=$$def ESTIMATE_SPEF="$$spef" \
	    ESTIMATE_SDC=constraints/$${level}_func.sdc ESTIMATE_ACTIVITY=$(LP_ACTIVITY)/$$level/activity/activity.tcl \
	    ESTIMATE_LIBS="$$( [ $$level = strip ] && echo $(LP_GROUP)/views/brambling_group_typical.lib )" \
	    ESTIMATE_LEFS="$$( [ $$level = strip ] && echo $(LP_GROUP)/views/brambling_group.lef )" \
	    ESTIMATE_OUT=$(LP)/estimate/$${level}_$(LP_ESTIMATE) \
	    $(OPENROAD) scripts/power_estimate.tcl > $(LP)/estimate/$${level}_$(LP_ESTIMATE).log 2>&1 \
	    || { tail -5 $(LP)/estimate/$${level}_$(LP_ESTIMATE).log; exit 1; }; \
	  echo "lp-estimate: $$level $(LP_ESTIMATE)"; \
	  sed -n '/^Total/p' $(LP)/estimate/$${level}_$(LP_ESTIMATE).rpt; \
	done

# =============================================================================
# Sign-off
# =============================================================================

# Release 1.3's frame is judged against release 1.1's layouts, which the
# frames need first.
lp-signoff-group: lp-layout
	@$(MAKE) --no-print-directory signoff-group $(lp_levels) -o gds-group

lp-signoff-strip: lp-layout
	@$(MAKE) --no-print-directory signoff-strip $(lp_levels) -o gds-strip -o abstract-group

LP_STEPS  = lp-signoff-group lp-signoff-strip
LP_CHECKS = check-macro-ports handoff-check test-handoff-check scan-final-group scan-final-strip fourstate-group fourstate-strip \
            flat-timing clock-tree utilization hold-buffers test-signoff-checks check-floorplan-group check-floorplan-strip \
            test-power-breakdown

lp-signoff: lp-layout lp-handoff
	@failed=""; \
	for step in $(LP_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in $(LP_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step $(lp_levels) GROUP_RUN=$(LP)/signoff/group STRIP_RUN=$(LP)/signoff/strip \
	    -o eco-group -o eco-strip -o handoff -o abstract-group -o abstract-strip -o place-group -o place-strip || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp: FAIL in$$failed"; exit 1; fi; \
	echo "lp: PASS"

# Release 1.3 end to end from a clean checkout
lp: lp-signoff

# =============================================================================
# Comparison with release 1.1
# =============================================================================

# Both levels' figures of release 1.3's sign-off and checks against release
# 1.1's, from make eco and make lp in the same build folder
lp-compare:
	python3 scripts/release_compare.py --before 1.1=$(ECO)/signoff,$(ECO)/checks \
	  --after 1.3=$(LP)/signoff,$(LP)/checks $(foreach run,$(COMPARE_RUNS),--run $(run)) --output $(LP)/compare.rst

# The workload power of each level of a sign-off by unit, register group
# and SRAM: make lp-breakdown BREAKDOWN_RUNS=build/eco/signoff
BREAKDOWN_RUNS ?= $(LP)/signoff

lp-breakdown:
	@for level in group strip; do \
	  python3 scripts/power_breakdown.py $(BREAKDOWN_RUNS)/$$level --output $(BREAKDOWN_RUNS)/$$level.power.rst || exit 1; \
	  echo "lp-breakdown: $(BREAKDOWN_RUNS)/$$level.power.rst"; \
	done

# The breakdown and the comparison on missing and malformed inputs
test-power-breakdown:
	CASE_LOGS=$(LP)/cases scripts/run_cases tests/cases/power_breakdown_bad.txt

test-lp-compare:
	CASE_LOGS=$(LP)/cases scripts/run_cases tests/cases/release_compare_missing.txt

# Pictures of release 1.3's routed levels
lp-pictures: lp-layout
	$(call picture,$(LP_GROUP)/final.def,doc/group_lp_routed.png,900,,false,true)
	$(call picture,$(LP_STRIP)/final.def,doc/strip_lp_routed.png,1200,$(LP_GROUP)/views/brambling_group.lef,false,true)
