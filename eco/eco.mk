# -----------------------------------------------------------------------------
# eco.mk : release 1.1, the functional ECO of the group
# -----------------------------------------------------------------------------

# The ECO's RTL and benches are the released rtl/ and tb/ with the patches
# of this folder applied, in a copy under build/. The released sources stay
# as they are, so that the release flow still rebuilds release 1.0.
ECO         = build/eco
ECO_SRC     = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SRC_IN  = $(RTL) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES)
ECO_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-source run-eco-source

# =============================================================================
# Patched copy
# =============================================================================

eco-source:
	@$(call fresh,$(ECO)/source.stamp,$(ECO_SRC_IN),$(ECO_SRC)/rtl/fitter.sv) \
	  || $(MAKE) --no-print-directory run-eco-source

run-eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p0 -d $(ECO_SRC) --quiet --no-backup-if-mismatch < eco/rtl.patch
	patch -p0 -d $(ECO_SRC) --quiet --no-backup-if-mismatch < eco/tb.patch
	@scripts/stamp write $(ECO)/source.stamp $(ECO_SRC_IN)

# =============================================================================
# Group
# =============================================================================

.PHONY: eco-synth-group run-eco-synth-group eco-cones-group run-eco-cones-group \
        eco-function-group run-eco-function-group eco-repair-group eco-gds-group eco-abstract-group

ECO_GROUP     = $(ECO)/group
eco_group_env = FLOW_BUILD=$(ECO_GROUP) FLOW_NETLIST=$(ECO_GROUP)/synth/synth.v FLOW_SDC=$(GROUP_SDC)

# The patched copy, synthesized by the release's script and settings
ECO_SYNTH_IN = $(ECO_SRC_IN) $(GROUP_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT)

eco-synth-group: eco-source
	@$(call fresh,$(ECO_GROUP)/synth.stamp,$(ECO_SYNTH_IN),$(ECO_GROUP)/synth/synth.v) \
	  || $(MAKE) --no-print-directory run-eco-synth-group

run-eco-synth-group:
	mkdir -p $(ECO_GROUP)/synth
	$(call synthesize,brambling_group,$(ECO_GROUP)/synth,$(GROUP_SDC),,$(ECO_RTL))
	@scripts/stamp write $(ECO_GROUP)/synth.stamp $(ECO_SYNTH_IN)

# Registers whose next state the patch changes, and the gates to add
ECO_CONES_IN = $(GROUP)/synth/synth.v $(ECO_GROUP)/synth/synth.v $(GROUP)/final.v \
               scripts/eco_cones.py tools/eco_points.py tools/tools.mk

eco-cones-group: eco-synth-group eco-group
	@$(call fresh,$(ECO_GROUP)/cones.stamp,$(ECO_CONES_IN),$(ECO_GROUP)/changes.tcl) \
	  || $(MAKE) --no-print-directory run-eco-cones-group

run-eco-cones-group:
	$(call find_cones,$(ECO_GROUP),$(GROUP)/synth/synth.v,$(ECO_GROUP)/synth/synth.v,$(GROUP)/final.v,\
	  brambling_group,smp_clk core_clk scan_clk)
	@scripts/stamp write $(ECO_GROUP)/cones.stamp $(ECO_CONES_IN)

# The changes placed and routed in the released layout
ECO_FUNCTION_IN = $(GROUP)/final.odb $(ECO_GROUP)/changes.tcl $(GROUP_FLOW) flow/group/eco_function.tcl \
                  $(GROUP_SDC) $(COMMON_SDC)

eco-function-group: eco-cones-group
	@$(call fresh,$(ECO_GROUP)/function.stamp,$(ECO_FUNCTION_IN),$(ECO_GROUP)/routed.def) \
	  || $(MAKE) --no-print-directory run-eco-function-group

run-eco-function-group:
	$(call layout,$(eco_group_env) ECO_START=$(abspath $(GROUP)/final.odb),flow/group/eco_function.tcl,$(ECO_GROUP)/eco_function.log)
	@grep -h "^eco:\|^report:\|DRT-0199\|ANT-000" $(ECO_GROUP)/eco_function.log | tail -30
	@scripts/stamp write $(ECO_GROUP)/function.stamp $(ECO_FUNCTION_IN)

# The release's repair stage, with small margins, on the ECO's routed layout
ECO_REPAIR_IN = $(ECO_GROUP)/routed.odb $(ECO_GROUP)/routed.spef $(GROUP_FLOW) flow/group/eco_repair.tcl \
                $(GROUP_SDC) $(GROUP_SHIFT_SDC) $(COMMON_SDC)

eco-repair-group: eco-function-group
	@$(call fresh,$(ECO_GROUP)/eco.stamp,$(ECO_REPAIR_IN),$(ECO_GROUP)/final.def) \
	  || $(MAKE) --no-print-directory run-eco-repair-group

run-eco-repair-group:
	$(call layout,$(eco_group_env),flow/group/eco_repair.tcl,$(ECO_GROUP)/eco.log)
	@grep -h "^eco:\|^report:\|DRT-0199\|ANT-000" $(ECO_GROUP)/eco.log | tail -40
	@scripts/stamp write $(ECO_GROUP)/eco.stamp $(ECO_REPAIR_IN)

eco-gds-group: eco-repair-group
	@$(MAKE) --no-print-directory gds-group GROUP=$(ECO_GROUP) -o eco-group

eco-abstract-group: eco-gds-group
	@$(MAKE) --no-print-directory abstract-group GROUP=$(ECO_GROUP) -o gds-group

# Cells added, removed, resized and moved, and nets rerouted, against the
# release, for the release notes and the picture
ECO_CHANGES_IN = $(GROUP)/final.def $(ECO_GROUP)/final.def scripts/eco_changes.py \
                 $(ECO_GROUP)/changes.tcl $(ECO_GROUP)/eco_function.log scripts/eco_intent.py \
                 signoff/group_eco_frozen.toml

# The frozen check's exceptions come from what the stage was handed and
# reported, never from the layout difference, which would except any cell
# that moved for whatever reason. A run whose intent differs from the
# committed list stops here.
eco_intent = python3 scripts/eco_intent.py --start $(GROUP)/final.def \
             --lef $(STDCELL_LEF) $(MACRO_LEFS) --liberty $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)

eco-changes-group: eco-repair-group
	@$(call fresh,$(ECO_GROUP)/changes.stamp,$(ECO_CHANGES_IN),$(ECO_GROUP)/reports/eco_changes_release.rpt) \
	  || $(MAKE) --no-print-directory run-eco-changes-group

run-eco-changes-group:
	python3 scripts/eco_changes.py $(GROUP)/final.def $(ECO_GROUP)/final.def \
	  $(ECO_GROUP)/reports/eco_changes_release.rpt
	@head -6 $(ECO_GROUP)/reports/eco_changes_release.rpt
	$(eco_intent) --changes $(ECO_GROUP)/changes.tcl --log $(ECO_GROUP)/eco_function.log \
	  --out $(ECO_GROUP)/frozen.toml
	@diff -q $(ECO_GROUP)/frozen.toml signoff/group_eco_frozen.toml > /dev/null \
	  || { echo "eco: the stage's intent differs from signoff/group_eco_frozen.toml ($(ECO_GROUP)/frozen.toml)"; exit 1; }
	@scripts/stamp write $(ECO_GROUP)/changes.stamp $(ECO_CHANGES_IN)

.PHONY: test-eco-intent

# The intent check on a cone search's output that lacks one reconnection
test-eco-intent:
	@CASE_LOGS=$(ECO_GROUP)/cases ECO_CHANGES=$(ECO_GROUP)/changes.tcl \
	  ECO_INTENT="$(eco_intent) --log $(ECO_GROUP)/eco_function.log" \
	  scripts/run_cases tests/cases/eco_intent_cases.txt

# =============================================================================
# Strip
# =============================================================================

.PHONY: eco-copy-strip run-eco-copy-strip eco-gds-strip eco-abstract-strip

# The strip keeps its released netlist and layout. Its GDS is merged again
# with the ECO's group, its timing views read the ECO's group views, and its
# chain report counts the group's new flops.
ECO_STRIP      = $(ECO)/strip
ECO_STRIP_COPY = final.def final.odb final.v final.spef synth/synth.v
ECO_STRIP_IN   = $(addprefix $(STRIP)/,$(ECO_STRIP_COPY)) $(STRIP)/reports/scan_chains.txt \
                 $(GROUP)/reports/scan_chains.txt $(ECO_GROUP)/reports/scan_chains.txt scripts/eco_chains.py

eco-copy-strip: eco-abstract-group gds-strip
	@$(call fresh,$(ECO_STRIP)/copy.stamp,$(ECO_STRIP_IN),$(ECO_STRIP)/final.def) \
	  || $(MAKE) --no-print-directory run-eco-copy-strip

run-eco-copy-strip:
	mkdir -p $(ECO_STRIP)/synth $(ECO_STRIP)/reports
	for file in $(ECO_STRIP_COPY); do cp $(STRIP)/$$file $(ECO_STRIP)/$$file; done
	python3 scripts/eco_chains.py $(GROUP)/reports/scan_chains.txt $(ECO_GROUP)/reports/scan_chains.txt \
	  $(STRIP)/reports/scan_chains.txt > $(ECO_STRIP)/reports/scan_chains.txt
	@scripts/stamp write $(ECO_STRIP)/copy.stamp $(ECO_STRIP_IN)

eco-gds-strip: eco-copy-strip
	@$(MAKE) --no-print-directory gds-strip STRIP=$(ECO_STRIP) GROUP=$(ECO_GROUP) -o eco-strip

eco-abstract-strip: eco-gds-strip
	@$(MAKE) --no-print-directory abstract-strip STRIP=$(ECO_STRIP) GROUP=$(ECO_GROUP) -o gds-strip -o abstract-group

# =============================================================================
# Sign-off of the ECO
# =============================================================================

.PHONY: eco eco-layout eco-handoff eco-signoff eco-signoff-group eco-signoff-strip pileup-bias-eco eco-check-macro-ports \
        eco-strip-same test-eco-strip-same

# Both levels' databases, views and hand-off folder, from a clean checkout
eco_levels = GROUP=$(ECO_GROUP) STRIP=$(ECO_STRIP) SIGNOFF_OUT=$(ECO)/signoff SIGNOFF_CONFIG=_eco \
             CHECKS=$(ECO)/checks HANDOFF=$(ECO)/handoff FOURSTATE=$(ECO)/fourstate

eco-layout: eco-changes-group eco-abstract-strip

eco-handoff: eco-layout
	@$(MAKE) --no-print-directory handoff $(eco_levels) -o abstract-group -o abstract-strip

eco-signoff-group: eco-layout
	@$(MAKE) --no-print-directory signoff-group $(eco_levels) -o gds-group

# The strip's database must still be the release's, byte for byte, before
# its sign-off. The GDS is left out, since it is merged again with the
# ECO's group.
eco-strip-same: eco-copy-strip
	scripts/same_files $(STRIP) $(ECO_STRIP) $(ECO_STRIP_COPY)

# The same comparison on a copy with one connection changed
test-eco-strip-same: eco-copy-strip
	CASE_LOGS=$(ECO)/cases_checks ECO_STRIP_FILES="$(ECO_STRIP_COPY)" RELEASE_STRIP=$(STRIP) \
	  scripts/run_cases tests/cases/eco_cases.txt

eco-signoff-strip: eco-layout eco-strip-same
	@$(MAKE) --no-print-directory signoff-strip $(eco_levels) -o gds-strip -o abstract-group

# The SRAM input check on the patched group's netlist and the strip's
eco-check-macro-ports: eco-synth-group synth-strip
	$(MACRO_PORTS) $(ECO_GROUP)/synth/synth.v $(STRIP)/synth/synth.v

# The ECO's sign-off of each level and the ECO's own checks, then the
# project's checks on the ECO's databases, each run even where an earlier
# one failed. The ECO's checks compare the ECO with the release, so they
# run with the release's folders, never with the ECO's in their place.
ECO_STEPS = eco-signoff-group eco-signoff-strip test-eco-strip-same test-eco-intent eco-check-macro-ports
ECO_CHECKS = handoff-check test-handoff-check scan-final-group scan-final-strip fourstate-group fourstate-strip \
             flat-timing clock-tree utilization hold-buffers test-signoff-checks

eco-signoff: eco-layout eco-handoff
	@failed=""; \
	for step in $(ECO_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in $(ECO_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step $(eco_levels) GROUP_RUN=$(ECO)/signoff/group STRIP_RUN=$(ECO)/signoff/strip \
	    -o eco-group -o eco-strip -o handoff -o abstract-group -o abstract-strip || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco: FAIL in$$failed"; exit 1; fi; \
	echo "eco: PASS"

# Release 1.1 end to end: the release databases, the patched copy, the ECO
# stage, GDS, views, hand-off, both levels' sign-off and the project's checks.
# The pile-up measurement comes first, since a level that is not signed off
# stops the target.
eco: pileup-bias-eco eco-signoff

# The pile-up measurement on the patched copy
ECO_PILEUP ?= $(ECO)/pileup

pileup-bias-eco: eco-source
	@$(MAKE) --no-print-directory pileup-bias PILEUP=$(ECO_PILEUP) PILEUP_RTL="$(ECO_RTL)" \
	  PILEUP_TB="$(patsubst tb/%,$(ECO_SRC)/tb/%,$(PILEUP_TB))"

# The release's RTL and model under the patched bench, for its peak
# positions on whole eighths (PILEUP_ARGS=+eighths) or on a finer grid
# (PILEUP_ARGS=+positions=64)
pileup-bias-release: eco-source
	@$(MAKE) --no-print-directory pileup-bias PILEUP=$(ECO_PILEUP)_release \
	  PILEUP_TB="$(filter-out tb/pileup_bias_tb.sv,$(PILEUP_TB)) $(ECO_SRC)/tb/pileup_bias_tb.sv"

# =============================================================================
# The three cases on both releases
# =============================================================================

.PHONY: eco-cases eco-cases-release

# The named tests of the three cases in the simulator, on the patched RTL,
# where they must pass, and on the released RTL, where each must fail
ECO_CASES      = train_rearm,pileup_phase,peak_midway,cfd_steps
STRIP_RTL_LIST = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/strip.json'))['files']))")

# $(call eco_cases,DIR,RTL)
define eco_cases
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(2) +incdir+tests/cases $(ECO_SRC)/tb/brambling_model_pkg.sv \
	  $(ECO_SRC)/tb/brambling_tb.sv > $(1)/files.f
	$(call simulate,$(1)/files.f,brambling_tb,$(1)/bench.log,+test=$(ECO_CASES))
	@grep -h "^CHECK.*FAIL\|^FIGURE\|^BENCH" $(1)/bench.log
endef

eco-cases: eco-source
	$(call eco_cases,$(ECO)/cases,$(addprefix $(ECO_SRC)/,$(STRIP_RTL_LIST)))
	@grep -q "^BENCH PASS" $(ECO)/cases/bench.log

eco-cases-release: eco-source
	$(call eco_cases,$(ECO)/cases_release,$(STRIP_RTL_LIST))
	@for test in $(subst $(comma), ,$(ECO_CASES)); do \
	  grep -q "^CHECK $${test}_.* FAIL" $(ECO)/cases_release/bench.log \
	    || { echo "eco-cases-release: $$test passes on the released RTL"; exit 1; }; \
	done
	@echo "eco-cases-release: each case fails on the released RTL"

# =============================================================================
# Picture
# =============================================================================

.PHONY: eco-picture

# The ECO's group with its added cells in red and its removed cells in cyan
eco-picture: eco-changes-group
	$(call picture,$(ECO_GROUP)/final.def,$(ECO_GROUP)/routed.png,900,,false)
	python3 scripts/eco_picture.py $(ECO_GROUP)/routed.png $(ECO_GROUP)/final.def \
	  $(ECO_GROUP)/reports/eco_changes_release.rpt doc/group_eco.png
