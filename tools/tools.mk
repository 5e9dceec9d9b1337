# -----------------------------------------------------------------------------
# tools.mk : synthesis, layout and proof commands
# -----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy

# Words that the rest of the build uses in place of the tool names
LAYOUT_EXIT = $(LAYPNR) -exit
PROOF_JOB   = tools/eqcheck/job.yaml
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)

# Fails where a tool of this file is missing from the machine
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "$$tool is not installed on this machine"; exit 1; }; done

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,TOP,OUT,SDC,BLACKBOXES,SOURCES)
define synthesize
	@echo "synthesis: $(1) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	SYNTH_SOURCES="$(5)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(THREADS) \
	STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
	TECH_LEF="$(TECH_LEF)" STDCELL_LEF="$(STDCELL_LEF)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# =============================================================================
# Layout
# =============================================================================

# $(call layout,SETTINGS,SCRIPT,LOG), the settings as environment words
define layout
	@echo "layout: $(2)"
	@$(1) $(LAYPNR) -exit $(2) > $(3) 2>&1 || { grep -B2 -A2 "^Error\|ERROR" $(3) | tail -20; exit 1; }
endef

# =============================================================================
# Equivalence
# =============================================================================

# $(call prove,TOP,DIR,NETLIST,STAGES,CLOCKS,RESETS,SOURCES,BLACKBOXES)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down. Scan outputs
# are left out of both sides, since the chains are not in the RTL.
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  $(foreach box,$(8),--blackbox $(box)) --remove-port scan_out \
	  -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(7) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(3) $(2)/in/net.v $(1) scan_out
	cp -r $(4) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@CLOCKS@|$(5)|; s|@RESETS@|$(6)|; s|@THREADS@|$(THREADS)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt && echo dont_care || echo free)|" \
	    $(PROOF_JOB) > $(2)/job.yaml
	cd $$(readlink -f $(2)) && $(EQCHECK) --config job.yaml > proof.log 2>&1 \
	  || { grep -i "verdict\|diagnosis" proof.log | cut -c1-300; echo "proof: not equal"; exit 1; }
	grep -i "verdict" $(2)/proof.log | cut -c1-300
	@echo "proof: equal"
endef

# =============================================================================
# Simulation
# =============================================================================

# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS): four-state, cells without timing
define simulate
	$(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 $(4) > $(3) 2>&1 \
	  || { grep -i "error" $(3) | head -20; exit 1; }
endef

# $(call simulate_annotated,FILE_LIST,TOP,LOG,SDF,DEFINES): four-state, cell
# paths on with the delays of SDF, timing checks off. A delay file that is
# not read, or not applied in full, fails the run.
define simulate_annotated
	$(POPPY) sim -f $(1) --top $(2) $(foreach define,$(5),-D$(define)) -notimingchecks \
	  --threads $(THREADS) --seed 1 +sdf=$(4) > $(3) 2>&1 \
	  || { grep -i "error\|fatal" $(3) | head -20; exit 1; }
	@if grep -i "warning.*sdf" $(3); then echo "simulation: delays of $(4) not applied"; exit 1; fi
endef

# =============================================================================
# Functional ECO
# =============================================================================

# $(call find_cones,DIR,OLD_SYNTH,NEW_SYNTH,ROUTED,TOP,CLOCKS): the changed
# cones of the patched netlist, found by their signatures and completed by
# the equivalence checker, which compares the released netlist with the
# changes applied against the patched one, register by register, and names
# the pins that still differ. The changes stand in DIR/changes.tcl.
ECO_ROUNDS = 12
define find_cones
	rm -rf $(1)/proof
	mkdir -p $(1)/proof/in
	: > $(1)/also.txt
	: > $(1)/copy.txt
	: > $(1)/patterns.txt
	cp $(3) $(1)/proof/in/patched.v
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  python3 scripts/eco_cones.py --also $(1)/also.txt --copy $(1)/copy.txt --patterns $(1)/patterns.txt \
	    --netlist $(1)/proof/in/applied.v \
	    $(2) $(dir $(2))registers.tsv $(3) $(dir $(3))registers.tsv $(4) $(1)/changes.tcl \
	    $(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS) || exit 1; \
	  ( cd $$(readlink -f $(1)/proof) && $(EQCHECK) in/patched.v in/applied.v --top $(5) \
	      $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) --paired \
	      $(foreach clock,$(6),--clock $(clock)) --report report.json --log log.txt \
	      --threads $(THREADS) --wall 600 > proof.log 2>&1 ); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "cones: the changed netlist is proved equal to the patched one in round $$round"; exit 0; fi; \
	  if [ $$status -ne 1 ]; then head -8 $(1)/proof/proof.log; echo "cones: no answer in round $$round"; exit 1; fi; \
	  python3 tools/eco_points.py $(1)/proof/report.json $(dir $(3))registers.tsv $(1)/changes.tcl \
	    $(1)/also.txt $(1)/copy.txt $(1)/patterns.txt || exit 1; \
	done; \
	echo "cones: still not equal after $(ECO_ROUNDS) rounds"; exit 1
endef
