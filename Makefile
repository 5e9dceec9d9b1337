# -----------------------------------------------------------------------------
# Makefile : Brambling-CFD build, layout stages and checks
# -----------------------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes. Its stamp
# holds a hash of the inputs, and the stage is skipped while that matches.

include tools/tools.mk

.DEFAULT_GOAL := all

THREADS ?= 8
export FLOW_THREADS = $(THREADS)

# =============================================================================
# Kit
# =============================================================================

PLATFORM         = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM             = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS           = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF         = $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_LEF      = $(PLATFORM)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LEFS       = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
MACRO_SLOW_LIBS  = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF_SDC_DIR  = /opt/signoff

# =============================================================================
# Sources
# =============================================================================

RTL          = $(sort $(wildcard rtl/*.sv))
COMMON_SDC   = constraints/common.tcl
GROUP_SDC    = constraints/group_func.sdc
STRIP_SDC    = constraints/strip_func.sdc
FLOW_COMMON  = $(wildcard flow/common/*.tcl)
GROUP_FLOW   = flow/group/settings.tcl flow/group/setup.tcl $(FLOW_COMMON)
STRIP_FLOW   = flow/strip/settings.tcl flow/strip/setup.tcl $(FLOW_COMMON)
SYNTH_SCRIPT = tools/synth.tcl tools/tools.mk

GROUP = build/group
STRIP = build/strip

# A stage is fresh when its output is there and its inputs are unchanged
fresh = [ -f $(3) ] && scripts/stamp check $(1) $(2) 2>/dev/null && echo "$(1): inputs unchanged"

.PHONY: all ci tools-present synth-group floorplan-group pdn-group place-group equiv-group check-floorplan-group \
        synth-strip floorplan-strip pdn-strip place-strip abstract-group \
        check-group check-strip check-floorplan-strip ci-flow test-checks equiv-case-group \
        pictures clean run-synth-group run-floorplan-group run-pdn-group run-place-group \
        run-equiv-group run-synth-strip run-abstract-group run-floorplan-strip run-pdn-strip \
        run-place-strip

all: place-group place-strip

# =============================================================================
# Group partition
# =============================================================================

GROUP_SYNTH_IN = $(RTL) $(GROUP_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT)

synth-group:
	@$(call fresh,$(GROUP)/synth.stamp,$(GROUP_SYNTH_IN),$(GROUP)/synth/synth.v) \
	  || $(MAKE) --no-print-directory run-synth-group

run-synth-group:
	mkdir -p $(GROUP)/synth
	$(call synthesize,brambling_group,$(GROUP)/synth,$(GROUP_SDC),,$(RTL))
	@scripts/stamp write $(GROUP)/synth.stamp $(GROUP_SYNTH_IN)

group_env = FLOW_BUILD=$(GROUP) FLOW_NETLIST=$(GROUP)/synth/synth.v FLOW_SDC=$(GROUP_SDC)

GROUP_FLOORPLAN_IN = $(GROUP)/synth/synth.v $(GROUP_SDC) $(COMMON_SDC) $(GROUP_FLOW) flow/group/floorplan.tcl

floorplan-group: synth-group
	@$(call fresh,$(GROUP)/floorplan.stamp,$(GROUP_FLOORPLAN_IN),$(GROUP)/floorplan.odb) \
	  || $(MAKE) --no-print-directory run-floorplan-group

run-floorplan-group:
	$(call layout,$(group_env),flow/group/floorplan.tcl,$(GROUP)/floorplan.log)
	@scripts/stamp write $(GROUP)/floorplan.stamp $(GROUP_FLOORPLAN_IN)

GROUP_PDN_IN = $(GROUP)/floorplan.odb $(GROUP_FLOW) flow/group/pdn.tcl

pdn-group: floorplan-group
	@$(call fresh,$(GROUP)/pdn.stamp,$(GROUP_PDN_IN),$(GROUP)/pdn.odb) \
	  || $(MAKE) --no-print-directory run-pdn-group

run-pdn-group:
	$(call layout,$(group_env),flow/group/pdn.tcl,$(GROUP)/pdn.log)
	@scripts/stamp write $(GROUP)/pdn.stamp $(GROUP_PDN_IN)

GROUP_PLACE_IN = $(GROUP)/pdn.odb $(GROUP_SDC) $(COMMON_SDC) $(GROUP_FLOW) flow/group/place.tcl

place-group: pdn-group
	@$(call fresh,$(GROUP)/place.stamp,$(GROUP_PLACE_IN),$(GROUP)/placed.odb) \
	  || $(MAKE) --no-print-directory run-place-group

run-place-group:
	$(call layout,$(group_env),flow/group/place.tcl,$(GROUP)/place.log)
	@grep -h "^report:\|^fence:" $(GROUP)/place.log
	@scripts/stamp write $(GROUP)/place.stamp $(GROUP_PLACE_IN)

GROUP_CLOCKS = ['smp_clk'$(comma) 'core_clk'$(comma) 'scan_clk']
GROUP_RESETS = {core_rst_n: 0$(comma) smp_rst_n: 0}
GROUP_EQ_IN  = $(GROUP)/placed.v $(RTL) $(PROOF_JOB) tools/tools.mk scripts/drop_ports.py

equiv-group: place-group
	@$(call fresh,$(GROUP)/equiv.stamp,$(GROUP_EQ_IN),$(GROUP)/equiv/proof.log) \
	  || $(MAKE) --no-print-directory run-equiv-group

run-equiv-group:
	$(call prove,brambling_group,$(GROUP)/equiv,$(GROUP)/placed.v,$(GROUP)/synth/stages,\
	  $(GROUP_CLOCKS),$(GROUP_RESETS),$(RTL),)
	@scripts/stamp write $(GROUP)/equiv.stamp $(GROUP_EQ_IN)

# Constraints, macros and supplies of the placed group
check-group: place-group
	$(call layout,$(group_env),flow/group/check.tcl,$(GROUP)/check.log)
	@grep -h "^checks:" $(GROUP)/check.log

check-floorplan-group: place-group
	$(offscreen) CHECK_BLOCK=group CHECK_DEF=$(GROUP)/placed.def \
	  $(OPENROAD) scripts/check_floorplan.tcl

# =============================================================================
# Strip top
# =============================================================================

STRIP_SYNTH_IN = $(RTL) $(STRIP_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT)

synth-strip:
	@$(call fresh,$(STRIP)/synth.stamp,$(STRIP_SYNTH_IN),$(STRIP)/synth/synth.v) \
	  || $(MAKE) --no-print-directory run-synth-strip

run-synth-strip:
	mkdir -p $(STRIP)/synth
	$(call synthesize,brambling_strip,$(STRIP)/synth,$(STRIP_SDC),brambling_group,$(RTL))
	@scripts/stamp write $(STRIP)/synth.stamp $(STRIP_SYNTH_IN)

# The group enters the strip as a hardened block: an abstract and timing
# views of its placed layout, one corner per session.
GROUP_VIEWS   = $(GROUP)/views/brambling_group.lef $(GROUP)/views/brambling_group_slow.lib \
                $(GROUP)/views/brambling_group_fast.lib
GROUP_VIEW_IN = $(GROUP)/placed.odb $(GROUP_FLOW) flow/group/abstract.tcl

abstract-group: place-group
	@$(call fresh,$(GROUP)/views.stamp,$(GROUP_VIEW_IN),$(GROUP)/views/brambling_group_fast.lib) \
	  || $(MAKE) --no-print-directory run-abstract-group

run-abstract-group:
	mkdir -p $(GROUP)/views
	$(call layout,$(group_env) FLOW_CORNER=slow,flow/group/abstract.tcl,$(GROUP)/views/slow.log)
	$(call layout,$(group_env) FLOW_CORNER=fast,flow/group/abstract.tcl,$(GROUP)/views/fast.log)
	@scripts/stamp write $(GROUP)/views.stamp $(GROUP_VIEW_IN)

strip_env = FLOW_BUILD=$(STRIP) FLOW_NETLIST=$(STRIP)/synth/synth.v FLOW_SDC=$(STRIP_SDC) \
            FLOW_LEF=$(GROUP)/views/brambling_group.lef \
            FLOW_LIB_SLOW=$(GROUP)/views/brambling_group_slow.lib \
            FLOW_LIB_FAST=$(GROUP)/views/brambling_group_fast.lib

STRIP_FLOORPLAN_IN = $(STRIP)/synth/synth.v $(STRIP_SDC) $(COMMON_SDC) $(GROUP_VIEWS) $(STRIP_FLOW) \
                     flow/strip/floorplan.tcl

floorplan-strip: synth-strip abstract-group
	@$(call fresh,$(STRIP)/floorplan.stamp,$(STRIP_FLOORPLAN_IN),$(STRIP)/floorplan.odb) \
	  || $(MAKE) --no-print-directory run-floorplan-strip

run-floorplan-strip:
	$(call layout,$(strip_env),flow/strip/floorplan.tcl,$(STRIP)/floorplan.log)
	@scripts/stamp write $(STRIP)/floorplan.stamp $(STRIP_FLOORPLAN_IN)

STRIP_PDN_IN = $(STRIP)/floorplan.odb $(STRIP_FLOW) flow/strip/pdn.tcl

pdn-strip: floorplan-strip
	@$(call fresh,$(STRIP)/pdn.stamp,$(STRIP_PDN_IN),$(STRIP)/pdn.odb) \
	  || $(MAKE) --no-print-directory run-pdn-strip

run-pdn-strip:
	$(call layout,$(strip_env),flow/strip/pdn.tcl,$(STRIP)/pdn.log)
	@scripts/stamp write $(STRIP)/pdn.stamp $(STRIP_PDN_IN)

STRIP_PLACE_IN = $(STRIP)/pdn.odb $(STRIP_SDC) $(COMMON_SDC) $(STRIP_FLOW) flow/strip/place.tcl

place-strip: pdn-strip
	@$(call fresh,$(STRIP)/place.stamp,$(STRIP_PLACE_IN),$(STRIP)/placed.odb) \
	  || $(MAKE) --no-print-directory run-place-strip

run-place-strip:
	$(call layout,$(strip_env),flow/strip/place.tcl,$(STRIP)/place.log)
	@grep -h "^report:\|^fence:" $(STRIP)/place.log
	@scripts/stamp write $(STRIP)/place.stamp $(STRIP_PLACE_IN)

check-strip: place-strip
	$(call layout,$(strip_env),flow/strip/check.tcl,$(STRIP)/check.log)
	@grep -h "^checks:" $(STRIP)/check.log

check-floorplan-strip: place-strip
	$(offscreen) CHECK_BLOCK=strip CHECK_DEF=$(STRIP)/placed.def \
	  CHECK_LEF=$(GROUP)/views/brambling_group.lef $(OPENROAD) scripts/check_floorplan.tcl

# =============================================================================
# Checks
# =============================================================================

OPENROAD = openroad -exit -no_init
comma := ,
offscreen = QT_QPA_PLATFORM=offscreen

# Synthesis, floorplan, grid and global placement of the group, with the
# constraint, macro and supply checks of the layout stages, then the proof
# of the placed netlist and the floorplan check.
ci-flow: check-group equiv-group test-checks check-floorplan-group

# The landing checks: bench, flow to global placement, early sign-off
ci:
	scripts/ci_checks

# Each check must fail on its own bad input
test-checks: place-group
	@CASE_LOGS=$(GROUP)/cases FLOW_INPUT=$(GROUP)/placed.odb FLOW_SDC=$(GROUP_SDC) \
	  FLOW_NETLIST=$(GROUP)/synth/synth.v \
	  LAYOUT="$(LAYOUT_EXIT)" \
	  FLOORPLAN_CHECK="env $(offscreen) CHECK_BLOCK=group CHECK_DEF=$(GROUP)/placed.def \
	    $(OPENROAD) scripts/check_floorplan.tcl" \
	  scripts/run_cases tests/cases/cases.txt

# The proof on a netlist with one gate changed
equiv-case-group:
	mkdir -p $(GROUP)/cases
	sed -f tests/cases/netlist_swapped_gate.sed $(GROUP)/placed.v > $(GROUP)/cases/swapped_gate.v
	$(call prove,brambling_group,$(GROUP)/cases/equiv,$(GROUP)/cases/swapped_gate.v,$(GROUP)/synth/stages,\
	  $(GROUP_CLOCKS),$(GROUP_RESETS),$(RTL),)

# =============================================================================
# Pictures
# =============================================================================

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
          PICTURE_LEF="$(4)" PICTURE_DENSITY=$(5) $(OPENROAD) scripts/picture.tcl > build/$(notdir $(2:.png=.log)) 2>&1 \
          && magick $(2) -colors 32 $(2)

pictures: place-group place-strip
	$(call picture,$(GROUP)/placed.def,doc/group_placed.png,900,,false)
	$(call picture,$(STRIP)/placed.def,doc/strip_placed.png,1200,$(GROUP)/views/brambling_group.lef,true)

clean:
	rm -rf $(GROUP) $(STRIP)
