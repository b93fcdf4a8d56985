# Tools of the flow: synthesis gatesyn, place and route laypnr, simulation
# poppy, equivalence eqcheck. The Makefile uses only the names below.

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# $(call synthesize,OUT_DIR): netlist OUT_DIR/$(DESIGN).v, stages for the
# equivalence check in OUT_DIR/stages
define synthesize
	rm -rf $(1)/stages
	SYNTH_DIR=$(1) $(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E '^(Note|Warning): \[(FLOW-040|OUT-0|SDC-)' $(1)/synth.log || true
endef

# $(call layout,SCRIPT,LOG): one stage in the router's Tcl
define layout
	$(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call reference,OUT_FILE): the RTL as the reference of the equivalence
# check, without the scan outputs, which only layout drives
define reference
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1).findings -o $(1) $(RTL_FILES) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# $(call equivalence,DIR): proves DIR/in/net.v equal to DIR/in/ref.v with the
# stages of synthesis as hints; DIR is a real folder, not a link
define equivalence
	cd $(1) && sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	  -e 's|@THREADS@|$(THREADS)|' $(CURDIR)/tools/equiv.yaml > job.yaml
	cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 $(1)/equiv.log; \
	  test $$status -eq 0 || { echo "equivalence check ended with $$status (only 0 passes)"; exit 1; }
endef

space := $(subst ,, )
comma := ,

# $(call simulate,FILE_LIST,TOP,LOG,SECONDS,THREADS[,PLUSARGS]): a four-state
# run from an unknown start, with the cells' models and no timing. A run that
# fails or takes longer than SECONDS shows the end of its log and fails.
define simulate
timeout --kill-after=30 $(4) $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps --threads $(5) --build-threads $(5) $(6) > $(3) 2>&1 || { status=$$?; tail -12 $(3); if [ $$status -eq 124 ]; then echo "the simulation ran past $(4) s"; fi; echo "the simulator ended with $$status"; false; }
endef
