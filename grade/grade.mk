# -----------------------------------------------------------------------------
# grade.mk : release 1.2, the 125 MHz grade of release 1.1
# -----------------------------------------------------------------------------

# The grade lays out the patched copy of release 1.1, with the grade's own
# patch on top, afresh in build/g125, with the release's scripts and the
# constraints read at GRADE=125. Every target of the release flow runs with
# the grade's folders and sources.
G125       = build/g125
G125_GROUP = $(G125)/group
G125_STRIP = $(G125)/strip

g125_levels = GRADE=125 RTL="$(G125_RTL)" GROUP=$(G125_GROUP) STRIP=$(G125_STRIP) \
              SIGNOFF_OUT=$(G125)/signoff SIGNOFF_CONFIG=_125 CHECKS=$(G125)/checks \
              HANDOFF=$(G125)/handoff FOURSTATE=$(G125)/fourstate \
              FRAME_GROUP=$(G125_FRAMES)/group.txt FRAME_STRIP=$(G125_FRAMES)/strip.txt

# =============================================================================
# Patched copy
# =============================================================================

# Release 1.1's patched copy with the grade's own patch on top
G125_SRC    = $(G125)/src
G125_SRC_IN = $(ECO_SRC_IN) grade/rtl.patch
G125_RTL    = $(patsubst rtl/%,$(G125_SRC)/rtl/%,$(RTL))

g125-source: eco-source
	@$(call fresh,$(G125)/source.stamp,$(G125_SRC_IN),$(G125_SRC)/rtl/group_control.sv) \
	  || $(MAKE) --no-print-directory run-g125-source

run-g125-source:
	rm -rf $(G125_SRC)
	mkdir -p $(G125)
	cp -r $(ECO_SRC) $(G125_SRC)
	patch -p0 -d $(G125_SRC) --quiet --no-backup-if-mismatch < grade/rtl.patch
	@scripts/stamp write $(G125)/source.stamp $(G125_SRC_IN)

# =============================================================================
# Frames of release 1.1
# =============================================================================

# The die, core, macros and pin shapes of release 1.1's layouts, which the
# grade's floorplans take their ports from and the floorplan check holds
# them to
G125_FRAMES    = $(G125)/frames
G125_FRAMES_IN = $(ECO_GROUP)/final.def $(ECO_STRIP)/final.def $(ECO_GROUP)/views/brambling_group.lef \
                 scripts/check_floorplan.tcl

g125-frames: eco-layout
	@$(call fresh,$(G125_FRAMES)/frames.stamp,$(G125_FRAMES_IN),$(G125_FRAMES)/strip.txt) \
	  || $(MAKE) --no-print-directory run-g125-frames

run-g125-frames:
	mkdir -p $(G125_FRAMES)
	$(offscreen) CHECK_BLOCK=group CHECK_DEF=$(ECO_GROUP)/final.def CHECK_FRAME_OUT=$(G125_FRAMES)/group.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl
	$(offscreen) CHECK_BLOCK=strip CHECK_DEF=$(ECO_STRIP)/final.def CHECK_FRAME_OUT=$(G125_FRAMES)/strip.txt \
	  CHECK_LEF=$(ECO_GROUP)/views/brambling_group.lef $(OPENROAD) scripts/check_floorplan.tcl
	@scripts/stamp write $(G125_FRAMES)/frames.stamp $(G125_FRAMES_IN)

.PHONY: g125 g125-layout g125-place g125-handoff g125-signoff g125-signoff-group g125-signoff-strip \
        g125-group g125-strip g125-frames run-g125-frames g125-ci-place g125-source run-g125-source \
        g125-compare test-g125-compare

# =============================================================================
# Layout
# =============================================================================

# Each level to a given stage: make g125-group G125_STAGE=place-group
G125_STAGE ?=

g125-group: g125-source g125-frames
	@$(MAKE) --no-print-directory $(or $(G125_STAGE),abstract-group) $(g125_levels)

g125-strip: g125-group
	@$(MAKE) --no-print-directory $(or $(G125_STAGE),abstract-strip) $(g125_levels)

# The group placed at the grade's clocks without release 1.1's frame, for
# the landing checks' early run, which judges constraints and taps alone
g125-ci-place: g125-source
	@$(MAKE) --no-print-directory place-group $(g125_levels) GROUP=$(G125)/ci_group FRAME_GROUP=

# Placement of both levels, where the grade's changes are judged
g125-place: g125-source g125-frames
	@$(MAKE) --no-print-directory place-group $(g125_levels)
	@$(MAKE) --no-print-directory abstract-group place-strip $(g125_levels)

g125-layout: g125-source g125-frames
	@$(MAKE) --no-print-directory abstract-group abstract-strip $(g125_levels)

g125-handoff: g125-layout
	@$(MAKE) --no-print-directory handoff $(g125_levels) -o abstract-group -o abstract-strip

# =============================================================================
# Sign-off
# =============================================================================

# The grade's frame is judged against release 1.1's layouts, which the
# frames need first.
g125-signoff-group: g125-layout
	@$(MAKE) --no-print-directory signoff-group $(g125_levels) -o gds-group

g125-signoff-strip: g125-layout
	@$(MAKE) --no-print-directory signoff-strip $(g125_levels) -o gds-strip -o abstract-group

G125_STEPS  = g125-signoff-group g125-signoff-strip
G125_CHECKS = check-macro-ports handoff-check test-handoff-check scan-final-group scan-final-strip fourstate-group fourstate-strip \
              flat-timing clock-tree utilization hold-buffers test-signoff-checks check-floorplan-group check-floorplan-strip

g125-signoff: g125-layout g125-handoff
	@failed=""; \
	for step in $(G125_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in $(G125_CHECKS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step $(g125_levels) GROUP_RUN=$(G125)/signoff/group STRIP_RUN=$(G125)/signoff/strip \
	    -o eco-group -o eco-strip -o handoff -o abstract-group -o abstract-strip -o place-group -o place-strip || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "g125: FAIL in$$failed"; exit 1; fi; \
	echo "g125: PASS"

# Release 1.2 end to end from a clean checkout
g125: g125-signoff

# =============================================================================
# Comparison with release 1.1
# =============================================================================

# Both levels' figures of the grade's sign-off and checks against release
# 1.1's, from make eco and make g125 in the same build folder
g125-compare:
	python3 scripts/release_compare.py --before 1.1=$(ECO)/signoff,$(ECO)/checks \
	  --after 1.2=$(G125)/signoff,$(G125)/checks --output $(G125)/compare.rst

# The comparison on missing and malformed inputs
test-g125-compare:
	CASE_LOGS=$(G125)/cases scripts/run_cases tests/cases/release_compare_missing.txt
