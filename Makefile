# -----------------------------------------------------------------------------
# Makefile : Brambling-CFD build, layout stages and checks
# -----------------------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes. Its stamp
# holds a hash of the inputs, and the stage is skipped while that matches.

include tools/tools.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk

.DEFAULT_GOAL := all

THREADS ?= 4
export FLOW_THREADS = $(THREADS)

# A speed grade other than the release's reaches the constraints and the
# flow's settings through the environment
ifdef GRADE
export GRADE
endif

# So does a derivative's own set of settings (make lp)
ifdef VARIANT
export VARIANT
endif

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
KLAYOUT_TECH     = $(PLATFORM)/sg13g2.lyt
STDCELL_GDS      = $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS        = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
STDCELL_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS      = $(STDCELL_MODELS)/sg13g2_udp.v $(STDCELL_MODELS)/sg13g2_stdcell.v \
                   $(foreach macro,$(MACROS),$(SRAM)/verilog/$(macro).v) \
                   $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_FLOPS       = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# =============================================================================
# Sources
# =============================================================================

RTL          = $(sort $(wildcard rtl/*.sv))
COMMON_SDC   = constraints/common.tcl constraints/grade.tcl
GROUP_SDC    = constraints/group_func.sdc
STRIP_SDC    = constraints/strip_func.sdc
FLOW_COMMON  = $(wildcard flow/common/*.tcl)
DERIVED_FLOW = $(if $(GRADE),flow/grade/settings_$(GRADE).tcl) $(if $(VARIANT),flow/$(VARIANT)/settings.tcl)
GROUP_FLOW   = flow/group/settings.tcl flow/group/setup.tcl $(FLOW_COMMON) $(DERIVED_FLOW)
STRIP_FLOW   = flow/strip/settings.tcl flow/strip/setup.tcl $(FLOW_COMMON) $(DERIVED_FLOW)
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
        run-place-strip abstract-strip run-abstract-strip handoff
.PHONY: cts-group run-cts-group grt-group run-grt-group route-group run-route-group gds-group run-gds-group \
        eco-group run-eco-group eco-strip run-eco-strip \
        hold-area-group scan-group scan-final-group scan-case-group cts-strip run-cts-strip grt-strip \
        run-grt-strip route-strip run-route-strip gds-strip run-gds-strip hold-area-strip scan-strip \
        scan-final-strip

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

# A derivative takes its ports from the frame of the layout that it
# replaces, where FRAME_GROUP names that frame (make g125)
FRAME_GROUP ?=
GROUP_FLOORPLAN_IN = $(GROUP)/synth/synth.v $(GROUP_SDC) $(COMMON_SDC) $(GROUP_FLOW) flow/group/floorplan.tcl \
                     $(if $(FRAME_GROUP),flow/grade/frame_pins.tcl $(FRAME_GROUP))

floorplan-group: synth-group
	@$(call fresh,$(GROUP)/floorplan.stamp,$(GROUP_FLOORPLAN_IN),$(GROUP)/floorplan.odb) \
	  || $(MAKE) --no-print-directory run-floorplan-group

run-floorplan-group:
	$(call layout,$(group_env),flow/group/floorplan.tcl,$(GROUP)/floorplan.log)
	$(if $(FRAME_GROUP),$(call layout,$(group_env) FLOW_LEVEL=group FLOW_FRAME=$(FRAME_GROUP),flow/grade/frame_pins.tcl,$(GROUP)/frame_pins.log))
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

GROUP_SHIFT_SDC = constraints/group_shift.sdc
GROUP_CTS_IN    = $(GROUP)/placed.odb $(GROUP_SDC) $(GROUP_SHIFT_SDC) $(COMMON_SDC) $(GROUP_FLOW) \
                  flow/group/cts.tcl flow/group/cts_shift.tcl

cts-group: place-group
	@$(call fresh,$(GROUP)/cts.stamp,$(GROUP_CTS_IN),$(GROUP)/cts.odb) \
	  || $(MAKE) --no-print-directory run-cts-group

# The tree and functional repair, then hold repair in shift
run-cts-group:
	$(call layout,$(group_env),flow/group/cts.tcl,$(GROUP)/cts.log)
	$(call layout,$(group_env) FLOW_SDC=$(GROUP_SHIFT_SDC),flow/group/cts_shift.tcl,$(GROUP)/cts_shift.log)
	@grep -h "^report:\|^clocks:" $(GROUP)/cts.log $(GROUP)/cts_shift.log
	@scripts/stamp write $(GROUP)/cts.stamp $(GROUP_CTS_IN)

GROUP_GRT_IN = $(GROUP)/cts.odb $(GROUP_FLOW) flow/group/grt.tcl

grt-group: cts-group
	@$(call fresh,$(GROUP)/grt.stamp,$(GROUP_GRT_IN),$(GROUP)/grt.odb) \
	  || $(MAKE) --no-print-directory run-grt-group

run-grt-group:
	$(call layout,$(group_env),flow/group/grt.tcl,$(GROUP)/grt.log)
	@grep -h "^report:\|^grt:" $(GROUP)/grt.log
	@sed -n '/Final congestion report/,/^Total/p' $(GROUP)/grt.log | awk '/^Total/ { print "grt: " $$NF " gcell edges over capacity after global routing" }'
	@scripts/stamp write $(GROUP)/grt.stamp $(GROUP_GRT_IN)

GROUP_ROUTE_IN = $(GROUP)/grt.odb $(GROUP_FLOW) flow/group/route.tcl

route-group: grt-group
	@$(call fresh,$(GROUP)/route.stamp,$(GROUP_ROUTE_IN),$(GROUP)/routed.def) \
	  || $(MAKE) --no-print-directory run-route-group

run-route-group:
	$(call layout,$(group_env),flow/group/route.tcl,$(GROUP)/route.log)
	@grep -h "^report:\|^clocks:\|DRT-0199\|ANT-000" $(GROUP)/route.log | tail -8
	@scripts/stamp write $(GROUP)/route.stamp $(GROUP_ROUTE_IN)

# The last repairs, on the routed database in both modes, which write the
# final database that the GDS, the views and sign-off read. The strip's
# stage times its layout on the extraction that sign-off uses.
GROUP_ECO_IN = $(GROUP)/routed.odb $(GROUP)/routed.spef $(GROUP_FLOW) flow/group/eco.tcl $(GROUP_SDC) $(GROUP_SHIFT_SDC) $(COMMON_SDC)

eco-group: route-group
	@$(call fresh,$(GROUP)/eco.stamp,$(GROUP_ECO_IN),$(GROUP)/final.def) \
	  || $(MAKE) --no-print-directory run-eco-group

run-eco-group:
	$(call layout,$(group_env),flow/group/eco.tcl,$(GROUP)/eco.log)
	@grep -h "^eco:\|^report:\|DRT-0199\|ANT-000" $(GROUP)/eco.log | tail -40
	@scripts/stamp write $(GROUP)/eco.stamp $(GROUP_ECO_IN)

# The layout with the cells' and macros' own drawings in place of their
# abstracts. The merge reads the DEF from its own folder, because the
# technology file finds its LEF files relative to the DEF.
GROUP_GDS_IN = $(GROUP)/final.def scripts/gds_merge.py

gds-group: eco-group
	@$(call fresh,$(GROUP)/gds.stamp,$(GROUP_GDS_IN),$(GROUP)/final.gds) \
	  || $(MAKE) --no-print-directory run-gds-group

run-gds-group:
	$(call merge_gds,$(GROUP)/final.def,$(GROUP)/final.gds,brambling_group)
	@scripts/stamp write $(GROUP)/gds.stamp $(GROUP_GDS_IN)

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

# Hold buffer area of the routed group by crossing, against its budget
hold-area-group: eco-group
	$(call layout,$(group_env),flow/group/hold_area.tcl,$(GROUP)/hold_area.log)
	@cat $(GROUP)/reports/hold_area.rpt

# A pattern through every chain of a stitched netlist, in shift
GROUP_SCAN_HIGH = test_mode scan_en smp_rst_n core_rst_n

# $(call flush,DIR,NETLISTS,TOP,CHAIN_REPORTS,HIGH)
define flush
	mkdir -p $(1)
	python3 scripts/scan_flush.py --netlist $(lastword $(2)) --top $(3) \
	  $(foreach report,$(4),--chains $(report)) --clock scan_clk --high $(5) \
	  --scan-flops $(SCAN_FLOPS) -o $(1)/scan_flush_tb.sv
	printf '%s\n' $(CELL_MODELS) $(2) $(1)/scan_flush_tb.sv > $(1)/files.f
	$(call simulate,$(1)/files.f,scan_flush_tb,$(1)/scan_flush.log)
	@grep "^scan_flush:" $(1)/scan_flush.log
	@grep -q "^scan_flush: done" $(1)/scan_flush.log
endef

scan-group: place-group
	$(call flush,$(GROUP)/scan,$(GROUP)/placed.v,brambling_group,$(GROUP)/reports/scan_chains.txt,$(GROUP_SCAN_HIGH))

scan-final-group: eco-group
	$(call flush,$(GROUP)/scan_final,$(GROUP)/final.v,brambling_group,$(GROUP)/reports/scan_chains.txt,$(GROUP_SCAN_HIGH))

# The flush of a netlist with one chain cut
scan-case-group:
	mkdir -p $(GROUP)/cases
	sed -f tests/cases/scan_chain_cut.sed $(GROUP)/placed.v > $(GROUP)/cases/scan_chain_cut.v
	$(call flush,$(GROUP)/cases/scan,$(GROUP)/cases/scan_chain_cut.v,brambling_group,$(GROUP)/reports/scan_chains.txt,$(GROUP_SCAN_HIGH))

# Constraints, macros and supplies of the placed group
check-group: place-group
	$(call layout,$(group_env),flow/group/check.tcl,$(GROUP)/check.log)
	@grep -h "^checks:" $(GROUP)/check.log

check-floorplan-group: place-group
	$(offscreen) CHECK_BLOCK=group CHECK_DEF=$(GROUP)/placed.def $(if $(FRAME_GROUP),CHECK_FRAME=$(FRAME_GROUP)) \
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
# views of its routed layout, one corner per session, with the arcs of both
# modes.
GROUP_VIEWS   = $(GROUP)/views/brambling_group.lef $(GROUP)/views/brambling_group_slow.lib \
                $(GROUP)/views/brambling_group_typical.lib $(GROUP)/views/brambling_group_fast.lib \
                $(GROUP)/views/brambling_group.gds
GROUP_VIEW_SDC = constraints/group_views.sdc
GROUP_VIEW_IN  = $(GROUP)/final.odb $(GROUP)/final.gds $(GROUP_VIEW_SDC) $(COMMON_SDC) $(GROUP_FLOW) \
                 flow/group/abstract.tcl

abstract-group: gds-group
	@$(call fresh,$(GROUP)/views.stamp,$(GROUP_VIEW_IN),$(GROUP)/views/brambling_group_fast.lib) \
	  || $(MAKE) --no-print-directory run-abstract-group

run-abstract-group:
	mkdir -p $(GROUP)/views
	$(call layout,$(group_env) FLOW_SDC=$(GROUP_VIEW_SDC) FLOW_CORNER=slow,flow/group/abstract.tcl,$(GROUP)/views/slow.log)
	$(call layout,$(group_env) FLOW_SDC=$(GROUP_VIEW_SDC) FLOW_CORNER=typical,flow/group/abstract.tcl,$(GROUP)/views/typical.log)
	$(call layout,$(group_env) FLOW_SDC=$(GROUP_VIEW_SDC) FLOW_CORNER=fast,flow/group/abstract.tcl,$(GROUP)/views/fast.log)
	cp $(GROUP)/final.gds $(GROUP)/views/brambling_group.gds
	@scripts/stamp write $(GROUP)/views.stamp $(GROUP_VIEW_IN)

strip_env = FLOW_BUILD=$(STRIP) FLOW_NETLIST=$(STRIP)/synth/synth.v FLOW_SDC=$(STRIP_SDC) \
            FLOW_LEF=$(GROUP)/views/brambling_group.lef \
            FLOW_LIB_SLOW=$(GROUP)/views/brambling_group_slow.lib \
            FLOW_LIB_FAST=$(GROUP)/views/brambling_group_fast.lib \
            FLOW_BLOCK_CHAINS=$(GROUP)/reports/scan_chains.txt

FRAME_STRIP ?=
STRIP_FLOORPLAN_IN = $(STRIP)/synth/synth.v $(STRIP_SDC) $(COMMON_SDC) $(GROUP_VIEWS) $(STRIP_FLOW) \
                     flow/strip/floorplan.tcl $(if $(FRAME_STRIP),flow/grade/frame_pins.tcl $(FRAME_STRIP))

floorplan-strip: synth-strip abstract-group
	@$(call fresh,$(STRIP)/floorplan.stamp,$(STRIP_FLOORPLAN_IN),$(STRIP)/floorplan.odb) \
	  || $(MAKE) --no-print-directory run-floorplan-strip

run-floorplan-strip:
	$(call layout,$(strip_env),flow/strip/floorplan.tcl,$(STRIP)/floorplan.log)
	$(if $(FRAME_STRIP),$(call layout,$(strip_env) FLOW_LEVEL=strip FLOW_FRAME=$(FRAME_STRIP),flow/grade/frame_pins.tcl,$(STRIP)/frame_pins.log))
	@scripts/stamp write $(STRIP)/floorplan.stamp $(STRIP_FLOORPLAN_IN)

STRIP_PDN_IN = $(STRIP)/floorplan.odb $(STRIP_FLOW) flow/strip/pdn.tcl

pdn-strip: floorplan-strip
	@$(call fresh,$(STRIP)/pdn.stamp,$(STRIP_PDN_IN),$(STRIP)/pdn.odb) \
	  || $(MAKE) --no-print-directory run-pdn-strip

run-pdn-strip:
	$(call layout,$(strip_env),flow/strip/pdn.tcl,$(STRIP)/pdn.log)
	@scripts/stamp write $(STRIP)/pdn.stamp $(STRIP_PDN_IN)

STRIP_PLACE_IN = $(STRIP)/pdn.odb $(STRIP_SDC) $(COMMON_SDC) $(STRIP_FLOW) flow/strip/place.tcl \
                 $(GROUP)/reports/scan_chains.txt

place-strip: pdn-strip
	@$(call fresh,$(STRIP)/place.stamp,$(STRIP_PLACE_IN),$(STRIP)/placed.odb) \
	  || $(MAKE) --no-print-directory run-place-strip

run-place-strip:
	$(call layout,$(strip_env),flow/strip/place.tcl,$(STRIP)/place.log)
	@grep -h "^report:\|^fence:" $(STRIP)/place.log
	@scripts/stamp write $(STRIP)/place.stamp $(STRIP_PLACE_IN)

STRIP_SHIFT_SDC = constraints/strip_shift.sdc
STRIP_CTS_IN    = $(STRIP)/placed.odb $(STRIP_SDC) $(STRIP_SHIFT_SDC) $(COMMON_SDC) $(STRIP_FLOW) \
                  flow/strip/cts.tcl flow/strip/cts_shift.tcl

cts-strip: place-strip
	@$(call fresh,$(STRIP)/cts.stamp,$(STRIP_CTS_IN),$(STRIP)/cts.odb) \
	  || $(MAKE) --no-print-directory run-cts-strip

run-cts-strip:
	$(call layout,$(strip_env),flow/strip/cts.tcl,$(STRIP)/cts.log)
	$(call layout,$(strip_env) FLOW_SDC=$(STRIP_SHIFT_SDC),flow/strip/cts_shift.tcl,$(STRIP)/cts_shift.log)
	@grep -h "^report:\|^clocks:" $(STRIP)/cts.log $(STRIP)/cts_shift.log
	@scripts/stamp write $(STRIP)/cts.stamp $(STRIP_CTS_IN)

STRIP_GRT_IN = $(STRIP)/cts.odb $(STRIP_FLOW) flow/strip/grt.tcl

grt-strip: cts-strip
	@$(call fresh,$(STRIP)/grt.stamp,$(STRIP_GRT_IN),$(STRIP)/grt.odb) \
	  || $(MAKE) --no-print-directory run-grt-strip

run-grt-strip:
	$(call layout,$(strip_env),flow/strip/grt.tcl,$(STRIP)/grt.log)
	@grep -h "^report:\|^grt:" $(STRIP)/grt.log
	@sed -n '/Final congestion report/,/^Total/p' $(STRIP)/grt.log | awk '/^Total/ { print "grt: " $$NF " gcell edges over capacity after global routing" }'
	@scripts/stamp write $(STRIP)/grt.stamp $(STRIP_GRT_IN)

STRIP_ROUTE_IN = $(STRIP)/grt.odb $(STRIP_FLOW) flow/strip/route.tcl

route-strip: grt-strip
	@$(call fresh,$(STRIP)/route.stamp,$(STRIP_ROUTE_IN),$(STRIP)/routed.def) \
	  || $(MAKE) --no-print-directory run-route-strip

run-route-strip:
	$(call layout,$(strip_env),flow/strip/route.tcl,$(STRIP)/route.log)
	@grep -h "^report:\|^clocks:\|DRT-0199\|ANT-000" $(STRIP)/route.log | tail -8
	@scripts/stamp write $(STRIP)/route.stamp $(STRIP_ROUTE_IN)

# The last repairs, on the routed database in both modes, which write the
# final database that the GDS, the views and sign-off read. The strip's
# stage times its layout on the extraction that sign-off uses.
STRIP_ECO_IN = $(STRIP)/routed.odb $(STRIP)/routed.def $(STRIP_FLOW) flow/strip/eco.tcl flow/strip/clock_match.tcl $(STRIP_SDC) $(STRIP_SHIFT_SDC) $(COMMON_SDC)

eco-strip: route-strip
	@$(call fresh,$(STRIP)/eco.stamp,$(STRIP_ECO_IN),$(STRIP)/final.def) \
	  || $(MAKE) --no-print-directory run-eco-strip

run-eco-strip:
	$(strip_env) $(OPENROAD) -threads $(THREADS) flow/common/extract.tcl > $(STRIP)/extract.log 2>&1 \
	  || { grep -h "^Error\|ERROR" $(STRIP)/extract.log; exit 1; }
	@grep -h "^extract:" $(STRIP)/extract.log
	$(call layout,$(strip_env) FLOW_MODE=func,flow/strip/clock_match.tcl,$(STRIP)/clock_match_func.log)
	$(call layout,$(strip_env) FLOW_MODE=shift FLOW_SDC=$(STRIP_SHIFT_SDC),flow/strip/clock_match.tcl,$(STRIP)/clock_match_shift.log)
	@grep -h "^clocks:" $(STRIP)/clock_match_func.log $(STRIP)/clock_match_shift.log
	$(call layout,$(strip_env),flow/strip/eco.tcl,$(STRIP)/eco.log)
	@grep -h "^eco:\|^report:\|DRT-0199\|ANT-000" $(STRIP)/eco.log | tail -40
	@scripts/stamp write $(STRIP)/eco.stamp $(STRIP_ECO_IN)

STRIP_GDS_IN = $(STRIP)/final.def $(GROUP)/views/brambling_group.gds scripts/gds_merge.py

gds-strip: eco-strip
	@$(call fresh,$(STRIP)/gds.stamp,$(STRIP_GDS_IN),$(STRIP)/final.gds) \
	  || $(MAKE) --no-print-directory run-gds-strip

run-gds-strip:
	$(call merge_gds,$(STRIP)/final.def,$(STRIP)/final.gds,brambling_strip,$(abspath $(GROUP)/views/brambling_group.lef),$(abspath $(GROUP)/views/brambling_group.gds))
	@scripts/stamp write $(STRIP)/gds.stamp $(STRIP_GDS_IN)

# The strip's timing views carry the arcs of both modes, one corner per
# session, as the group's do.
STRIP_VIEW_SDC = constraints/strip_views.sdc
STRIP_VIEWS    = $(STRIP)/views/brambling_strip.lef $(STRIP)/views/brambling_strip_slow.lib \
                 $(STRIP)/views/brambling_strip_typical.lib $(STRIP)/views/brambling_strip_fast.lib
STRIP_VIEW_IN  = $(STRIP)/final.odb $(STRIP)/final.gds $(STRIP_VIEW_SDC) $(COMMON_SDC) $(STRIP_FLOW) \
                 $(GROUP_VIEWS) flow/strip/abstract.tcl

abstract-strip: gds-strip abstract-group
	@$(call fresh,$(STRIP)/views.stamp,$(STRIP_VIEW_IN),$(STRIP)/views/brambling_strip_fast.lib) \
	  || $(MAKE) --no-print-directory run-abstract-strip

run-abstract-strip:
	mkdir -p $(STRIP)/views
	$(call layout,$(strip_env) FLOW_SDC=$(STRIP_VIEW_SDC) FLOW_CORNER=slow,flow/strip/abstract.tcl,$(STRIP)/views/slow.log)
	$(call layout,$(strip_env) FLOW_SDC=$(STRIP_VIEW_SDC) FLOW_CORNER=typical FLOW_LIB_TYPICAL=$(GROUP)/views/brambling_group_typical.lib,flow/strip/abstract.tcl,$(STRIP)/views/typical.log)
	$(call layout,$(strip_env) FLOW_SDC=$(STRIP_VIEW_SDC) FLOW_CORNER=fast,flow/strip/abstract.tcl,$(STRIP)/views/fast.log)
	@scripts/stamp write $(STRIP)/views.stamp $(STRIP_VIEW_IN)

# =============================================================================
# Hand-off
# =============================================================================

.PHONY: run-handoff handoff-check run-handoff-check test-handoff-check

# For each level its GDS, abstract, timing views of every corner, routed
# netlist, parasitics of every corner and the constraints of both modes,
# which stand alone, with a manifest of the files and their sources.
HANDOFF       ?= build/handoff
HANDOFF_STAMP  = $(HANDOFF).stamp
HANDOFF_LOGS   = $(HANDOFF)-logs
HANDOFF_SDCS   = $(GROUP_SDC) $(GROUP_SHIFT_SDC) $(STRIP_SDC) $(STRIP_SHIFT_SDC) $(COMMON_SDC)
HANDOFF_IN     = $(GROUP_VIEWS) $(GROUP)/final.v $(GROUP)/final.def $(GROUP)/final.odb \
                 $(STRIP_VIEWS) $(STRIP)/final.gds $(STRIP)/final.v $(STRIP)/final.def $(STRIP)/final.odb \
                 $(HANDOFF_SDCS) flow/common/kit.tcl flow/common/constraints.tcl \
                 scripts/handoff_spef.tcl scripts/handoff_sdc.tcl scripts/handoff_manifest.py

handoff: abstract-group abstract-strip
	@$(call fresh,$(HANDOFF_STAMP),$(HANDOFF_IN),$(HANDOFF)/manifest.tsv) \
	  || $(MAKE) --no-print-directory run-handoff

# The parasitics are extracted again in OpenROAD, which sign-off uses, and
# each level's constraints are written on its own hand-off files.
run-handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_STAMP) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/group $(HANDOFF)/strip $(HANDOFF_LOGS)
	cp $(GROUP)/views/brambling_group.gds $(GROUP)/views/brambling_group.lef $(GROUP)/views/brambling_group_*.lib \
	  $(HANDOFF)/group/
	cp $(GROUP)/final.v $(HANDOFF)/group/brambling_group.v
	cp $(STRIP)/final.gds $(HANDOFF)/strip/brambling_strip.gds
	cp $(STRIP)/views/brambling_strip.lef $(STRIP)/views/brambling_strip_*.lib $(HANDOFF)/strip/
	cp $(STRIP)/final.v $(HANDOFF)/strip/brambling_strip.v
	@for level in group:$(GROUP) strip:$(STRIP); do \
	  folder=$${level#*:}; level=$${level%%:*}; \
	  log=$(HANDOFF_LOGS)/extraction_$$level.log; \
	  HANDOFF_LEVEL=$$level HANDOFF_DEF=$$folder/final.def HANDOFF_FOLDER=$(HANDOFF) \
	    $(OPENROAD) -threads $(THREADS) scripts/handoff_spef.tcl > $$log 2>&1 \
	    || { grep -h "^Error\|ERROR" $$log; exit 1; }; \
	  grep -h "^handoff_spef:" $$log; \
	  for mode in $(MODES); do \
	    log=$(HANDOFF_LOGS)/constraints_$${level}_$$mode.log; \
	    HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_FOLDER=$(HANDOFF) \
	      $(OPENROAD) -threads $(THREADS) scripts/handoff_sdc.tcl > $$log 2>&1 \
	      || { grep -h "^Error\|ERROR" $$log; exit 1; }; \
	    grep -h "^handoff_sdc:" $$log; \
	  done; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --tech-lef $(TECH_LEF) \
	  $(foreach level,group strip,$(call handoff_entries,$(level)))
	@scripts/stamp write $(HANDOFF_STAMP) $(HANDOFF_IN)

# $(call handoff_entries,LEVEL): FILE:CORNER:MODE:SOURCE for each file
level_build     = $(if $(filter group,$(1)),$(GROUP),$(STRIP))
handoff_entries = $(1)/brambling_$(1).gds:-:-:$(call level_build,$(1))/final.gds \
                  $(1)/brambling_$(1).lef:-:-:$(call level_build,$(1))/final.odb \
                  $(foreach corner,$(CORNERS),$(1)/brambling_$(1)_$(corner).lib:$(corner):-:$(call level_build,$(1))/final.odb) \
                  $(1)/brambling_$(1).v:-:-:$(call level_build,$(1))/final.v \
                  $(foreach corner,$(CORNERS),$(1)/brambling_$(1)_$(corner).spef:$(corner):-:$(call level_build,$(1))/final.def) \
                  $(foreach mode,$(MODES),$(1)/brambling_$(1)_$(mode).sdc:-:$(mode):constraints/$(1)_$(mode).sdc)

# Each level and mode timed from the hand-off folder alone, at the slow and
# fast corners, against the figures of that level's sign-off run
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_CHECK_IN = $(HANDOFF)/manifest.tsv $(HANDOFF_SIGNOFF)/group/report.json \
                   $(HANDOFF_SIGNOFF)/strip/report.json flow/common/kit.tcl scripts/level_files.tcl \
                   scripts/handoff_timing.tcl
handoff_env = HANDOFF_FOLDER=$(HANDOFF) HANDOFF_REPORTS=$(CHECKS)/handoff

handoff-check: handoff
	@$(call fresh,$(CHECKS)/handoff_check.stamp,$(HANDOFF_CHECK_IN),$(CHECKS)/handoff_check.stamp) \
	  || $(MAKE) --no-print-directory run-handoff-check

run-handoff-check:
	@mkdir -p $(CHECKS)/handoff
	@rm -f $(CHECKS)/handoff_check.stamp
	@failed=0; \
	for level in group strip; do for mode in $(MODES); do for corner in slow fast; do \
	  log=$(CHECKS)/handoff/timing_$${level}_$${mode}_$$corner.log; \
	  $(handoff_env) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)/$$level/report.json $(STA) scripts/handoff_timing.tcl > $$log 2>&1; \
	  grep -h "^handoff_timing:\|^Error" $$log; \
	  grep -q "^handoff_timing: PASS" $$log || failed=1; \
	done; done; done; \
	[ $$failed = 0 ] && scripts/stamp write $(CHECKS)/handoff_check.stamp $(HANDOFF_CHECK_IN)

# The comparison on hand-off constraints with one budget removed
test-handoff-check: handoff
	@CASE_LOGS=$(CHECKS)/cases \
	  HANDOFF_TIMING="env $(handoff_env) HANDOFF_REPORTS=$(CHECKS)/cases $(STA)" HANDOFF=$(HANDOFF) \
	  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) scripts/run_cases tests/cases/handoff_cases.txt

STRIP_SCAN_HIGH = test_mode scan_en smp_rst_n0 smp_rst_n1 smp_rst_n2 smp_rst_n3 core_rst_n rdo_rst_n cfg_rst_n

# The strip's chains run through the groups, so the flush takes the group's
# routed netlist as well
scan-strip: place-strip eco-group
	$(call flush,$(STRIP)/scan,$(GROUP)/final.v $(STRIP)/placed.v,brambling_strip,$(STRIP)/reports/scan_chains.txt,$(STRIP_SCAN_HIGH))

scan-final-strip: eco-strip eco-group
	$(call flush,$(STRIP)/scan_final,$(GROUP)/final.v $(STRIP)/final.v,brambling_strip,$(STRIP)/reports/scan_chains.txt,$(STRIP_SCAN_HIGH))

hold-area-strip: eco-strip
	$(call layout,$(strip_env),flow/strip/hold_area.tcl,$(STRIP)/hold_area.log)
	@cat $(STRIP)/reports/hold_area.rpt

check-strip: place-strip
	$(call layout,$(strip_env),flow/strip/check.tcl,$(STRIP)/check.log)
	@grep -h "^checks:" $(STRIP)/check.log

check-floorplan-strip: place-strip
	$(offscreen) CHECK_BLOCK=strip CHECK_DEF=$(STRIP)/placed.def $(if $(FRAME_STRIP),CHECK_FRAME=$(FRAME_STRIP)) \
	  CHECK_LEF=$(GROUP)/views/brambling_group.lef $(OPENROAD) scripts/check_floorplan.tcl

# =============================================================================
# Checks
# =============================================================================

OPENROAD = openroad -exit -no_init

# $(call merge_gds,DEF,GDS,TOP)
merge_gds = cd $(dir $(1)) && klayout -zz -r $(CURDIR)/scripts/gds_merge.py -rd def_file=$(notdir $(1)) \
            -rd out=$(abspath $(2)) -rd tech_file=$(KLAYOUT_TECH) -rd top=$(3) \
            -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(4)" -rd gds="$(STDCELL_GDS) $(MACRO_GDS) $(5)" 
comma := ,
offscreen = QT_QPA_PLATFORM=offscreen

# Synthesis, floorplan, grid and global placement of the group, with the
# constraint, macro and supply checks of the layout stages, then the proof
# of the placed netlist and the floorplan check.
ci-flow: check-group equiv-group scan-group test-checks check-floorplan-group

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
# SRAM inputs
# =============================================================================

.PHONY: check-macro-ports check-macro-ports-case

MACRO_PORTS = python3 scripts/check_macro_ports.py \
              $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--liberty $(lib)) \
              $(foreach macro,$(MACROS),--macro $(macro))

# No SRAM input of either level may come from a register that a reset
# clears or sets asynchronously, or from a reset net
check-macro-ports: synth-group synth-strip
	$(MACRO_PORTS) $(GROUP)/synth/synth.v $(STRIP)/synth/synth.v

# The check on a group whose template enable flop is cleared by the core reset
check-macro-ports-case: synth-group
	mkdir -p $(GROUP)/cases
	sed -f tests/cases/macro_port_reset.sed $(GROUP)/synth/synth.v > $(GROUP)/cases/macro_port_reset.v
	$(MACRO_PORTS) $(GROUP)/cases/macro_port_reset.v

# =============================================================================
# Four-state reset run
# =============================================================================

.PHONY: fourstate-group fourstate-strip fourstate-case-group

# The netlists under test are copied first, so that a layout run that
# rewrites them cannot change them halfway.
FOURSTATE     ?= build/fourstate
FOURSTATE_TB   = tb/fourstate_tb.sv
FOURSTATE_SDF  = tb/fourstate_clock_to_q.sdf

# $(call fourstate,DIR,NETLISTS,DEFINES)
define fourstate
	printf '%s\n' $(CELL_MODELS) $(2) $(FOURSTATE_TB) > $(1)/files.f
	$(call simulate_annotated,$(1)/files.f,fourstate_tb,$(1)/fourstate.log,$(FOURSTATE_SDF),$(3))
	@grep "^fourstate:" $(1)/fourstate.log
	@grep -q "^fourstate: PASS" $(1)/fourstate.log
endef

fourstate-group: eco-group
	mkdir -p $(FOURSTATE)/group
	cp $(GROUP)/final.v $(FOURSTATE)/group/brambling_group.v
	$(call fourstate,$(FOURSTATE)/group,$(FOURSTATE)/group/brambling_group.v,)

# The strip instantiates the group as a block, so the group's routed
# netlist stands in for it
fourstate-strip: eco-strip eco-group
	mkdir -p $(FOURSTATE)/strip
	cp $(GROUP)/final.v $(FOURSTATE)/strip/brambling_group.v
	cp $(STRIP)/final.v $(FOURSTATE)/strip/brambling_strip.v
	$(call fourstate,$(FOURSTATE)/strip,$(FOURSTATE)/strip/brambling_group.v \
	  $(FOURSTATE)/strip/brambling_strip.v,STRIP_LEVEL)

# The reset run on a placed group with one counter bit left without reset
fourstate-case-group:
	mkdir -p $(FOURSTATE)/case
	sed -f tests/cases/fourstate_reset_removed.sed $(GROUP)/placed.v > $(FOURSTATE)/case/brambling_group.v
	$(call fourstate,$(FOURSTATE)/case,$(FOURSTATE)/case/brambling_group.v,)

# =============================================================================
# Pile-up bias
# =============================================================================

.PHONY: pileup-bias pileup-bias-case

# The group's RTL, fitted times checked bit for bit against the reference
# model, and the error tables of the reference and the re-corrected fitter
PILEUP     ?= build/pileup
PILEUP_RTL ?= $(RTL)
PILEUP_TB   = tb/brambling_model_pkg.sv tb/pileup_correction_pkg.sv tb/pileup_bias_tb.sv

pileup-bias: THREADS = 2
pileup-bias:
	mkdir -p $(PILEUP)
	@printf '%s\n' $(CELL_MODELS) $(PILEUP_RTL) $(PILEUP_TB) > $(PILEUP)/files.f
	$(call simulate,$(PILEUP)/files.f,pileup_bias_tb,$(PILEUP)/pileup_bias.log,$(PILEUP_ARGS))
	@sed -n '/^pileup-bias:/p; /^BIAS/,/^$$/p' $(PILEUP)/pileup_bias.log
	@grep -q "^pileup-bias: PASS" $(PILEUP)/pileup_bias.log

# The bench on a fitter whose slope sum loses its carry must fail
pileup-bias-case:
	mkdir -p $(PILEUP)/case
	sed -f tests/cases/fitter_carry_dropped.sed rtl/fitter.sv > $(PILEUP)/case/fitter.sv
	@! cmp -s rtl/fitter.sv $(PILEUP)/case/fitter.sv || { echo "pileup-bias-case: the edit changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory pileup-bias PILEUP=$(PILEUP)/case \
	    PILEUP_RTL="$(filter-out rtl/fitter.sv,$(RTL)) $(PILEUP)/case/fitter.sv" > $(PILEUP)/case/make.log 2>&1; then \
	  echo "pileup-bias-case: FAIL, the bench passed a wrong fitter"; exit 1; fi
	@grep -q "hardware and reference model differ" $(PILEUP)/case/pileup_bias.log \
	  || { echo "pileup-bias-case: FAIL, the bench stopped for another reason"; exit 1; }
	@echo "pileup-bias-case: PASS, the bench rejects the wrong fitter"

# =============================================================================
# Pictures
# =============================================================================

picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=$(3) \
          PICTURE_LEF="$(4)" PICTURE_DENSITY=$(5) PICTURE_WIRES=$(or $(6),false) \
          $(OPENROAD) scripts/picture.tcl > build/$(notdir $(2:.png=.log)) 2>&1 \
          && magick $(2) -colors 32 $(2)

pictures: place-group place-strip eco-group eco-strip
	$(call picture,$(GROUP)/placed.def,doc/group_placed.png,900,,false)
	$(call picture,$(GROUP)/final.def,doc/group_routed.png,900,,false,true)
	$(call picture,$(STRIP)/placed.def,doc/strip_placed.png,1200,$(GROUP)/views/brambling_group.lef,true)
	$(call picture,$(STRIP)/final.def,doc/strip_routed.png,1200,$(GROUP)/views/brambling_group.lef,false,true)

clean:
	rm -rf $(GROUP) $(STRIP)

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: signoff signoff-group signoff-strip flat-timing run-flat-timing clock-tree run-clock-tree \
        utilization hold-buffers run-hold-buffers test-signoff-checks

# The project's own checks of the routed levels. Where GROUP_RUN and
# STRIP_RUN name sign-off run folders, they read the netlists, layouts and
# extractions that sign-off exported, one extraction for each corner, and
# otherwise the flow's final files, with one extraction for every corner.
CHECKS      ?= build/checks
SIGNOFF_OUT  = build/signoff
GROUP_RUN   ?=
STRIP_RUN   ?=
CORNERS      = slow typical fast
MODES        = func shift
STA          = sta -no_init -exit -threads $(THREADS)

# $(call level_files,RUN,BUILD)
level_files = $(if $(1),$(1)/layout/final.v $(1)/layout/final.def $(wildcard $(1)/parasitics/*.spef),\
                $(2)/final.v $(2)/final.def $(2)/final.spef)
GROUP_FILES = $(call level_files,$(GROUP_RUN),$(GROUP))
STRIP_FILES = $(call level_files,$(STRIP_RUN),$(STRIP))
GROUP_DEF   = $(word 2,$(GROUP_FILES))
STRIP_DEF   = $(word 2,$(STRIP_FILES))
ROUTED      = $(if $(and $(GROUP_RUN),$(STRIP_RUN)),,eco-group eco-strip)
LEVEL_IN    = $(GROUP_FILES) $(STRIP_FILES) $(COMMON_SDC) flow/common/kit.tcl \
              flow/common/constraints.tcl scripts/level_files.tcl

# =============================================================================
# Flat timing and clock trees
# =============================================================================

# Both levels linked flat, one session for each mode and corner. A check
# is skipped only while its inputs are those of its last pass.
flat_env = FLAT_GROUP=$(or $(GROUP_RUN),$(GROUP)) FLAT_STRIP=$(or $(STRIP_RUN),$(STRIP)) \
           FLAT_REPORTS=$(CHECKS)/flat
FLAT_IN  = $(LEVEL_IN) constraints/strip_func.sdc constraints/strip_shift.sdc scripts/flat_design.tcl

FLAT_TIMING_IN = $(FLAT_IN) scripts/flat_timing.tcl

flat-timing: $(ROUTED)
	@$(call fresh,$(CHECKS)/flat_timing.stamp,$(FLAT_TIMING_IN),$(CHECKS)/flat_timing.stamp) \
	  || $(MAKE) --no-print-directory run-flat-timing

run-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/flat_timing.stamp
	@failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(CHECKS)/flat/timing_$${mode}_$$corner.log; \
	  $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl > $$log 2>&1; \
	  grep -h "^flat_timing:\|^Error" $$log; \
	  grep -q "^flat_timing: PASS" $$log || failed=1; \
	done; done; \
	[ $$failed = 0 ] && scripts/stamp write $(CHECKS)/flat_timing.stamp $(FLAT_TIMING_IN)

CLOCK_TREE_IN = $(FLAT_IN) scripts/clock_tree.tcl

clock-tree: $(ROUTED)
	@$(call fresh,$(CHECKS)/clock_tree.stamp,$(CLOCK_TREE_IN),$(CHECKS)/clock_tree.stamp) \
	  || $(MAKE) --no-print-directory run-clock-tree

run-clock-tree:
	@mkdir -p $(CHECKS)/flat
	@rm -f $(CHECKS)/clock_tree.stamp
	@failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(CHECKS)/flat/clocks_$${mode}_$$corner.log; \
	  $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(STA) scripts/clock_tree.tcl > $$log 2>&1; \
	  grep -h "^clock_tree:\|^Error" $$log; \
	  grep -q "^clock_tree: PASS" $$log || failed=1; \
	done; done; \
	[ $$failed = 0 ] && scripts/stamp write $(CHECKS)/clock_tree.stamp $(CLOCK_TREE_IN)

# =============================================================================
# Utilization and hold buffers
# =============================================================================

# The routed group against its target, and the strip's north band
utilization: $(ROUTED)
	@mkdir -p $(CHECKS)
	@UTIL_LEVEL=group UTIL_DEF=$(GROUP_DEF) $(OPENROAD) scripts/utilization.tcl \
	  > $(CHECKS)/utilization_group.log 2>&1; \
	grep -h "^utilization:\|^Error" $(CHECKS)/utilization_group.log; \
	UTIL_LEVEL=strip UTIL_DEF=$(STRIP_DEF) UTIL_LEF=$(GROUP)/views/brambling_group.lef \
	  $(OPENROAD) scripts/utilization.tcl > $(CHECKS)/utilization_strip.log 2>&1; \
	grep -h "^utilization:\|^Error" $(CHECKS)/utilization_strip.log; \
	grep -q "^utilization: PASS group" $(CHECKS)/utilization_group.log \
	  && grep -q "^utilization: strip band cells and macros" $(CHECKS)/utilization_strip.log

# Each level on its own, one session for each corner. The strip reads the
# group's abstract and its timing view of that corner.
hold_env = HOLD_REPORTS=$(CHECKS)/hold
HOLD_IN  = $(LEVEL_IN) constraints/group_func.sdc constraints/strip_func.sdc constraints/group_shift.sdc \
           constraints/strip_shift.sdc $(GROUP_VIEWS) scripts/hold_buffers.tcl scripts/hold_table.py

hold-buffers: $(ROUTED) $(if $(GROUP_RUN),,abstract-group)
	@$(call fresh,$(CHECKS)/hold_buffers.stamp,$(HOLD_IN),$(CHECKS)/hold_buffers.stamp) \
	  || $(MAKE) --no-print-directory run-hold-buffers

run-hold-buffers:
	@mkdir -p $(CHECKS)/hold
	@rm -f $(CHECKS)/hold_buffers.stamp
	@failed=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(CHECKS)/hold/group_$${mode}_$$corner.log; \
	  $(hold_env) HOLD_LEVEL=group HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_FOLDER=$(or $(GROUP_RUN),$(GROUP)) \
	    $(OPENROAD) -threads $(THREADS) scripts/hold_buffers.tcl > $$log 2>&1; \
	  grep -h "^hold_buffers:\|^Error" $$log; \
	  grep -q "^hold_buffers: PASS" $$log || failed=1; \
	  log=$(CHECKS)/hold/strip_$${mode}_$$corner.log; \
	  $(hold_env) HOLD_LEVEL=strip HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_FOLDER=$(or $(STRIP_RUN),$(STRIP)) \
	    HOLD_LEF=$(GROUP)/views/brambling_group.lef HOLD_LIB=$(GROUP)/views/brambling_group_$$corner.lib \
	    $(OPENROAD) -threads $(THREADS) scripts/hold_buffers.tcl > $$log 2>&1; \
	  grep -h "^hold_buffers:\|^Error" $$log; \
	  grep -q "^hold_buffers: PASS" $$log || failed=1; \
	done; done; \
	python3 scripts/hold_table.py $(CHECKS)/hold > $(CHECKS)/hold/hold_table.rst || failed=1; \
	[ $$failed = 0 ] && scripts/stamp write $(CHECKS)/hold_buffers.stamp $(HOLD_IN)

# =============================================================================
# Bad inputs of the sign-off checks
# =============================================================================

# These need both routed levels, which the landing checks do not build, so
# they stand in their own table beside that of make test-checks.
test-signoff-checks: $(ROUTED)
	@CASE_LOGS=$(CHECKS)/cases \
	  FLAT="env $(flat_env) FLAT_REPORTS=$(CHECKS)/cases $(STA)" \
	  UTILIZATION="env UTIL_DEF=$(GROUP_DEF) $(OPENROAD)" \
	  HOLD="env HOLD_REPORTS=$(CHECKS)/cases HOLD_FOLDER=$(or $(GROUP_RUN),$(GROUP)) $(OPENROAD)" \
	  scripts/run_cases tests/cases/signoff_cases.txt

# =============================================================================
# Whole sign-off
# =============================================================================

# Each level is judged by the sign-off command, the group first, since the
# strip's levels check reads the group's run under build/signoff. A run
# counts only with SIGNOFF PASS, and is skipped while its inputs are those
# of its last pass.
SIGNOFF_SOURCES = $(RTL) $(shell find tb constraints designs signoff -type f | sort)
SIGNOFF_GROUP_IN = $(SIGNOFF_SOURCES) $(GROUP)/synth/synth.v $(GROUP)/final.def $(GROUP)/final.gds
SIGNOFF_STRIP_IN = $(SIGNOFF_SOURCES) $(STRIP)/synth/synth.v $(STRIP)/final.def $(STRIP)/final.gds \
                   $(GROUP_VIEWS) $(SIGNOFF_OUT)/group/report.json

# $(call judge,LEVEL,INPUTS), with the configuration signoff/LEVEL.toml, or
# signoff/LEVEL_eco.toml for the ECO with SIGNOFF_CONFIG=_eco
SIGNOFF_CONFIG ?=
# SIGNOFF_FLAGS=--record renews the run's figures in runs/signoff.csv,
# after a change that moves them
SIGNOFF_FLAGS ?=

define judge
	@$(call fresh,$(SIGNOFF_OUT)/$(1).stamp,$(2),$(SIGNOFF_OUT)/$(1)/report.json) || { \
	  mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/$(1).stamp; \
	  signoff run signoff/$(1)$(SIGNOFF_CONFIG).toml --out $(SIGNOFF_OUT)/$(1) -j $(THREADS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)/$(1).log; \
	  tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "SIGNOFF PASS" \
	    && scripts/stamp write $(SIGNOFF_OUT)/$(1).stamp $(2); }
endef

signoff-group: gds-group
	$(call judge,group,$(SIGNOFF_GROUP_IN))

signoff-strip: gds-strip abstract-group
	$(call judge,strip,$(SIGNOFF_STRIP_IN))

# Every level rebuilt to GDS, then every judgement, each run even where an
# earlier one failed. The project's checks read the sign-off runs' files.
SIGNOFF_STEPS = signoff-group signoff-strip handoff-check test-handoff-check scan-final-group scan-final-strip fourstate-group \
                fourstate-strip check-macro-ports flat-timing clock-tree utilization hold-buffers test-signoff-checks

signoff:
	$(MAKE) --no-print-directory gds-group abstract-group gds-strip handoff
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step GROUP_RUN=$(SIGNOFF_OUT)/group STRIP_RUN=$(SIGNOFF_OUT)/strip \
	    || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS"
