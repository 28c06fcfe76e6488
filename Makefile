# Rhyolite-STB build

FLOW_HOME ?= /opt/orfs/flow
ENTRIES   ?= 81
BUILD     ?= build/stb
VARIANT   ?= base
RESULTS    = $(BUILD)/results/asap7/stb/$(VARIANT)

# The platform sets its own list of cells to avoid, so the flow gets these from the command line.
# DFFHQx4 has no scan twin. Synthesis maps no scan flop, because the project's own step places
# them, and only LVT cells: RVT placed 180 ps slower (run r03), and SLVT is left to timing repair,
# which spends the SLVT share only where a path needs it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF* *_ASAP7_75t_R *_ASAP7_75t_SL

# CI places without the timing-driven passes of global placement. Its checks judge constraints,
# macros, pins, chains and supplies, which those passes leave as they are, and the passes take
# most of the placement's run time.
ifeq ($(VARIANT),ci)
FLOW_SETTINGS = GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_VARIANT=$(VARIANT) \
	ENTRIES=$(ENTRIES) $(FLOW_SETTINGS)

.PHONY: all synth floorplan global-place place cts route finish signoff early check-floorplan ci-flow clean-flow

all: place

-include model/model.mk

# Thread counts are fixed per stage, because the placer, the repairs and the detailed router give
# different results at different counts.
FLOW_THREADS  = 8
ROUTE_THREADS = 12

# Flow stages
synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) floorplan

global-place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) 3_3_place_gp

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) place

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) cts

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) 5_1_grt
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ROUTE_THREADS) route

finish: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ROUTE_THREADS) finish

# Closure ECO on the routed database, in two classes, each of which reads sign-off's extraction of
# its starting database, changes cells (flow/eco.tcl), routes only the changed nets again, and runs
# the flow's final report and GDS steps on the result. The clock class works on the routed base
# (extracted into build/signoff/stb_route by make signoff) and writes the variant eco_clock; the hold
# class works on eco_clock (extracted into build/signoff/stb_clock) and writes the variant eco.
# The variant eco is the signed-off block (signoff/stb.toml); the base is judged with -D variant=base.
# The thread count is fixed, because the detailed router repeats a run exactly only at one count.
ECO_SOURCE      ?= $(abspath $(BUILD))/results/asap7/stb/base
ECO_SPEF        ?= $(CURDIR)/build/signoff/stb_route/parasitics/{corner}.spef
CLOCK_SPEF       = $(CURDIR)/build/signoff/stb_clock/parasitics/{corner}.spef
# hold: the fast-corner hold slack that the hold class repairs to, in ps (eco/hold.tcl). It is the
# block's 6 ps target plus the spread between the class's own figure after its repair, with the new
# nets estimated from placement, and sign-off's extraction of the routed result: in run r17, on the
# 19 endpoints that a 10 ps margin repaired, sign-off read up to 5.3 ps less than the class; on
# unchanged nets the two agree within 0.1 ps. 6 + 5.3 = 11.3, rounded up (runs/r17_hold_eco.rst).
ECO_HOLD_MARGIN ?= 12
# all: slew, capacitance, setup and hold repair; vt: setup by threshold-voltage swaps only;
# hold: hold repair alone, by buffers on the data side (eco/hold.tcl);
# clock: split of the buffer-driven clock leaves whose register or macro clock pins are over
# ECO_CLOCK_SLEW ps at SS on sign-off's extraction, into parts that span at most ECO_CLOCK_SPAN um.
# 55 ps at SS is about 51 ps at TT against the 60 ps limit: on r12's extraction the clock pins read
# 1.07 to 1.08 times slower at SS than at TT, since their slew is mostly the wire's.
ECO_MOVES       ?= clock
ECO_CLOCK_SLEW  ?= 55
ECO_CLOCK_SPAN  ?= 35
# clock also gives repeaters to the far loads of the nets that make clk's sinks later than the
# earliest by more than ECO_CLOCK_SKEW ps at SS (without derates, as the own skew check reads them),
# where the wire to them takes over ECO_CLOCK_WIRE ps (eco/clock_skew.tcl). 70 ps leaves 10 ps of
# the 80 ps limit to the difference between the flow's view of the new wires and their extraction.
ECO_CLOCK_SKEW  ?= 70
ECO_CLOCK_WIRE  ?= 30
# Layers of the clock nets that the clock moves route again (flow/eco.tcl)
ECO_CLOCK_LAYERS ?= M6-M7
ECO_THREADS      = 4
# Router passes in each group of the closure ECO: its clock nets cross the entry array, and on r12
# the seventh pass, the first over stubborn tiles, outgrew the memory limit below with 28 markers
# left; after five passes the marked nets go to the next groups instead
ECO_ROUTE_PASSES = 5
ECO_MEMORY       = 15000000000
ECO_VARS         = $(BUILD)/objects/asap7/stb/$(VARIANT)/vars.sh
ECO_OPENROAD     = prlimit --as=$(ECO_MEMORY) -- openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

# Route the changed nets group by group in sessions of their own, then splice their wiring into
# the patched database. Nets with markers left, and the held nets in their way, are routed again
# in up to two more groups.
define eco_route
	bash -c 'set -o pipefail; . $(ECO_VARS) && \
	  route() { ECO_GROUP=$$1 $(ECO_OPENROAD) eco/route_nets.tcl 2>&1 | \
	    tee $(BUILD)/logs/asap7/stb/$(VARIANT)/6_0_eco_route_$$(basename $$1 .txt | sed "s/.*_//").log; } && \
	  groups=$$(find $$RESULTS_DIR -maxdepth 1 -name "6_0_eco_nets_*.txt" | wc -l) && \
	  for number in $$(seq 1 $$groups); do route $$RESULTS_DIR/6_0_eco_nets_$$number.txt || exit 1; done && \
	  for number in $$(seq $$((groups + 1)) $$((groups + 2))); do \
	    [ -s $$RESULTS_DIR/6_0_eco_blockers.txt ] || break; \
	    sort -u $$RESULTS_DIR/6_0_eco_blockers.txt > $$RESULTS_DIR/6_0_eco_nets_$$number.txt; \
	    rm $$RESULTS_DIR/6_0_eco_blockers.txt; \
	    route $$RESULTS_DIR/6_0_eco_nets_$$number.txt || exit 1; \
	  done && \
	  if [ -s $$RESULTS_DIR/6_0_eco_blockers.txt ]; then echo "eco: markers left after the last group"; exit 1; fi && \
	  $(ECO_OPENROAD) eco/splice.tcl 2>&1 | tee $(BUILD)/logs/asap7/stb/$(VARIANT)/6_0_eco_splice.log'
endef

.PHONY: eco eco-stage eco-top eco-top-stage eco-constraints
eco:
	$(MAKE) --no-print-directory VARIANT=eco_clock ECO_MOVES=clock eco-stage
	signoff run signoff/stb.toml -D variant=eco_clock --only parasitics --out build/signoff/stb_clock -j 8
	$(MAKE) --no-print-directory VARIANT=eco ECO_MOVES=hold ECO_SOURCE=$(abspath $(BUILD))/results/asap7/stb/eco_clock \
	  ECO_SPEF='$(CLOCK_SPEF)' eco-stage

eco-stage:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" vars > /dev/null
	mkdir -p $(RESULTS) $(BUILD)/logs/asap7/stb/$(VARIANT) $(BUILD)/reports/asap7/stb/$(VARIANT)
	cp $(ECO_SOURCE)/1_2_yosys.v $(RESULTS)/
	ECO_SOURCE=$(ECO_SOURCE) ECO_SPEF='$(ECO_SPEF)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MOVES=$(ECO_MOVES) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_SPAN=$(ECO_CLOCK_SPAN) \
	  ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_CLOCK_WIRE=$(ECO_CLOCK_WIRE) ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
	  bash -c 'set -o pipefail; . $(ECO_VARS) && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
	  $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/asap7/stb/$(VARIANT)/6_0_eco.log'
	ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) $(eco_route)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ECO_THREADS) do-6_report do-gds
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc

# Drain link revision on the signed-off block (the variant eco), as the variant eco_top
# (flow/eco_top.tcl): the drain pins move to the south edge, their port cells follow, and only the
# touched nets are routed again. Its constraints are the frozen ones with eco/constraints.patch
# applied to a copy. Judge it with: signoff run signoff/stb_eco.toml
ECO_TOP_DIR    = $(BUILD)/eco_top
ECO_TOP_SOURCE ?= $(abspath $(BUILD))/results/asap7/stb/eco

eco-constraints: $(ECO_TOP_DIR)/constraints/stb_func.sdc

$(ECO_TOP_DIR)/constraints/stb_func.sdc: constraints/stb_func.sdc constraints/stb_shift.sdc eco/constraints.patch
	rm -rf $(ECO_TOP_DIR)/constraints
	mkdir -p $(ECO_TOP_DIR)
	cp -r constraints $(ECO_TOP_DIR)/
	patch -s -d $(ECO_TOP_DIR) -p1 < eco/constraints.patch

eco-top:
	$(MAKE) --no-print-directory VARIANT=eco_top eco-top-stage

eco-top-stage: eco-constraints
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" vars > /dev/null
	mkdir -p $(RESULTS) $(BUILD)/logs/asap7/stb/eco_top $(BUILD)/reports/asap7/stb/eco_top
	cp $(ECO_TOP_SOURCE)/1_2_yosys.v $(RESULTS)/
	ECO_SOURCE=$(ECO_TOP_SOURCE) ECO_SDC=$(abspath $(ECO_TOP_DIR))/constraints/stb_func.sdc \
	  bash -c 'set -o pipefail; . $(ECO_VARS) && export SCRIPTS_DIR=$$FLOW_HOME/scripts && \
	  $(ECO_OPENROAD) flow/eco_top.tcl 2>&1 | tee $(BUILD)/logs/asap7/stb/eco_top/6_0_eco.log'
	$(eco_route)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(ECO_THREADS) do-6_report do-gds

# Hand-off views of both revisions in $(BUILD)/views/VARIANT: GDS, netlist, sign-off's SPEF at each
# corner, constraints by mode, a LEF abstract and Liberty at SS, TT and FF, each corner in a session
# of its own and timed on that corner's extraction. Run after make signoff, which extracts.
VIEW_VARIANTS = eco eco_top
VIEW_CORNERS  = SS TT FF

.PHONY: views pin-orders
views:
	@for variant in $(VIEW_VARIANTS); do \
	  results=$(BUILD)/results/asap7/stb/$$variant; dir=$(BUILD)/views/$$variant; \
	  if [ $$variant = eco ]; then sdc=constraints; spef=$(dir $(SIGNOFF_SPEF)); \
	  else sdc=$(ECO_TOP_DIR)/constraints; spef=$(dir $(SIGNOFF_ECO_SPEF)); fi; \
	  echo "views: $$variant from $$results and $$spef"; \
	  mkdir -p $$dir || exit 1; \
	  cp $$results/6_final.gds $$dir/stb.gds && cp $$results/6_final.v $$dir/stb.v && \
	  cp $$sdc/stb_func.sdc constraints/stb_func_case.sdc $$sdc/stb_shift.sdc $$dir/ || exit 1; \
	  grep -v set_driving_cell $$sdc/stb_func.sdc > $$dir/stb_func_model.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $$spef/$$corner.spef $$dir/stb_$$corner.spef || exit 1; \
	    FLOW_HOME=$(FLOW_HOME) VIEW_DB=$$results/6_final.odb VIEW_SDC=$$dir/stb_func_model.sdc VIEW_SPEF=$$dir/stb_$$corner.spef \
	    VIEW_CORNER=$$corner VIEW_DIR=$$dir $(ECO_OPENROAD) scripts/block_views.tcl \
	      > $$dir/stb_$$corner.log 2>&1 || { tail -5 $$dir/stb_$$corner.log; exit 1; }; \
	    grep "^block_views:" $$dir/stb_$$corner.log; \
	  done; \
	done

# Pin orders for the neighbouring blocks, written from the routed databases of both revisions into
# doc/pin_orders/base (the signed-off block, variant eco) and doc/pin_orders/eco_top, where they are
# kept under version control
pin-orders:
	@for variant in $(VIEW_VARIANTS); do \
	  revision=$$variant; [ $$variant = eco ] && revision=base; \
	  PIN_ORDER_DB=$(BUILD)/results/asap7/stb/$$variant/6_final.odb PIN_ORDER_DIR=doc/pin_orders/$$revision \
	    openroad -no_init -no_splash -exit scripts/pin_order.tcl || exit 1; \
	done

# Early sign-off and floorplan check on the placed design
PLACED ?= $(RESULTS)/3_place.odb
FLOW_VARS = $(BUILD)/objects/asap7/stb/$(VARIANT)/vars.sh

early:
	signoff run signoff/stb.toml --early $(PLACED)

check-floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" vars > /dev/null
	CHECK_DB=$(abspath $(PLACED)) bash -c '. $(FLOW_VARS) && openroad -no_init -no_splash -exit scripts/check_floorplan.tcl'

# Flow to global placement with its checks, as run on every landing
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory floorplan VARIANT=ci && \
	$(MAKE) --no-print-directory global-place VARIANT=ci && \
	$(MAKE) --no-print-directory check-floorplan VARIANT=ci PLACED=$(BUILD)/results/asap7/stb/ci/3_3_place_gp.odb && \
	$(MAKE) --no-print-directory early VARIANT=ci PLACED=$(BUILD)/results/asap7/stb/ci/3_3_place_gp.odb; \
	status=$$?; \
	echo "ci-flow: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# Own check scripts on a laid-out database
FINAL ?= $(RESULTS)/6_final.odb
SPEF  ?=
OPENROAD_CHECK = timeout 5400 openroad -no_init -no_splash -exit

.PHONY: check-slvt check-skew check-power check-scan check-reset check-outline check-own picture routed-picture ci ci-function

check-slvt:
	CHECK_DB=$(FINAL) $(OPENROAD_CHECK) scripts/slvt_share.tcl

check-skew:
	CHECK_DB=$(FINAL) CHECK_SPEF="$(SPEF)" $(OPENROAD_CHECK) scripts/clock_skew.tcl

check-power:
	CHECK_DB=$(FINAL) CHECK_SPEF="$(SPEF)" CHECK_BUILD=build/checks/$(VARIANT)/idle_power $(OPENROAD_CHECK) scripts/idle_power.tcl

check-scan:
	CHECK_DB=$(FINAL) CHECK_BUILD=build/checks/$(VARIANT)/scan_shift scripts/scan_shift.sh

check-reset:
	CHECK_BUILD=build/checks/$(VARIANT)/reset_xcheck scripts/reset_xcheck.sh

check-outline:
	CHECK_DB=$(FINAL) $(OPENROAD_CHECK) scripts/outline.tcl

# Hold by class at each mode and corner (scripts/hold_classes.tcl), on sign-off's extraction and
# Liberty set from a sign-off output folder (SIGNOFF_OUT, such as build/signoff/stb): an analysis
# for the run records, not a check. Output in build/checks/VARIANT/hold_classes_MODE_CORNER.txt
HOLD_MODES   ?= func shift
HOLD_CORNERS ?= FF
# HOLD_ENDPOINTS: a file of endpoint pins (one a line) whose hold and setup slack are listed too
HOLD_ENDPOINTS ?=
HOLD_SDC_DIR  = $(if $(filter eco_top,$(VARIANT)),$(ECO_TOP_DIR)/constraints,constraints)
.PHONY: hold-classes
hold-classes:
	@test -n "$(SIGNOFF_OUT)" || { echo "hold-classes: give SIGNOFF_OUT, a sign-off output folder"; exit 1; }
	mkdir -p build/checks/$(VARIANT)
	set -e; for mode in $(HOLD_MODES); do for corner in $(HOLD_CORNERS); do \
	  CHECK_DB=$(FINAL) CHECK_SPEF="$(SIGNOFF_OUT)/parasitics/{corner}.spef" HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	  HOLD_SDC_DIR=$(HOLD_SDC_DIR) HOLD_STA_TCL=$(SIGNOFF_OUT)/timing/$$mode/$$corner/sta.tcl HOLD_ENDPOINTS=$(HOLD_ENDPOINTS) \
	    $(OPENROAD_CHECK) -threads 1 scripts/hold_classes.tcl > build/checks/$(VARIANT)/hold_classes_$${mode}_$$corner.txt 2>&1 || \
	    { tail -5 build/checks/$(VARIANT)/hold_classes_$${mode}_$$corner.txt; exit 1; }; \
	  grep -q '^all ' build/checks/$(VARIANT)/hold_classes_$${mode}_$$corner.txt || \
	    { echo "hold-classes: no table in hold_classes_$${mode}_$$corner.txt"; exit 1; }; \
	  sed -n '/^hold_classes: /,/^all /p' build/checks/$(VARIANT)/hold_classes_$${mode}_$$corner.txt; \
	done; done

check-own: check-slvt check-skew check-power check-scan check-reset check-outline

# Placement by unit (scripts/layout_picture.py), by default of the signed-off block's database;
# RUN names the run in the picture's description
PICTURE_VARIANT ?= eco
PICTURE_DB      ?= $(BUILD)/results/asap7/stb/$(PICTURE_VARIANT)/6_final.odb
PICTURE_PNG     ?= doc/images/stb_placed.png
RUN             ?= unnamed
picture:
	test -f $(PICTURE_DB)
	mkdir -p $(BUILD)/picture
	printf 'read_db %s\nwrite_def %s\n' $(PICTURE_DB) $(BUILD)/picture/stb.def > $(BUILD)/picture/write_def.tcl
	openroad -no_init -no_splash -exit -threads 1 $(BUILD)/picture/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/stb.def $(PICTURE_PNG) \
	  "Placement by unit of $(PICTURE_DB), drawn by make picture in run $(RUN)"

# Pictures of the routed layout, drawn from the GDS: the whole block and a detail at its centre
routed-picture:
	$(PYTHON_EXE) scripts/routed_picture.py $(RESULTS)/6_final.gds doc/images/stb_routed.png doc/images/stb_routed_detail.png

# Checks of every landing
ci-function:
	signoff run signoff/stb.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 6

ci:
	@mkdir -p build
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory ci-flow > build/ci-flow.log 2>&1; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	$(MAKE) --no-print-directory check-reset > build/ci-reset.log 2>&1; reset_status=$$?; \
	passed=0; failed=0; \
	for entry in function:$$function_status flow:$$flow_status reset:$$reset_status; do \
	  step=$${entry%%:*}; status=$${entry##*:}; \
	  echo "=== ci: $$step (exit $$status)"; \
	  tail -n 30 build/ci-$$step.log; \
	  if [ "$$status" -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

# Full sign-off from a clean checkout: the layout to GDS; sign-off's extraction of the routed base,
# which the closure ECO reads; the closure ECO (make eco); then two branches side by side, which
# read nothing that the other writes: the signoff command and the own scripts on the ECO's result
# (log in build/signoff_block.log), and the drain link revision on that layout with its own
# configuration and scripts. The own scripts read the parasitics that the signoff command
# extracted, one file per corner, and work in folders of their own variant (build/checks/VARIANT).
# The branches take 8 + 4 threads (signoff -j 8, ECO_THREADS).
SIGNOFF_SPEF     = build/signoff/stb/parasitics/{corner}.spef
SIGNOFF_ECO_SPEF = build/signoff/stb_eco/parasitics/{corner}.spef
BLOCK_LOG        = build/signoff_block.log
BLOCK_EXIT       = build/signoff_block.exit
signoff: finish
	signoff run signoff/stb.toml -D variant=base --only parasitics --out build/signoff/stb_route -j 8
	$(MAKE) --no-print-directory eco
	rm -f $(BLOCK_LOG) $(BLOCK_EXIT); \
	{ signoff run signoff/stb.toml -j 8 --record; echo "status=$$?" > $(BLOCK_EXIT); \
	  $(MAKE) -k --no-print-directory check-own VARIANT=eco SPEF='$(SIGNOFF_SPEF)'; echo "own=$$?" >> $(BLOCK_EXIT); \
	} > $(BLOCK_LOG) 2>&1 & block=$$!; \
	$(MAKE) --no-print-directory eco-top && signoff run signoff/stb_eco.toml -j 8 --record; eco=$$?; \
	$(MAKE) -k --no-print-directory check-own VARIANT=eco_top SPEF='$(SIGNOFF_ECO_SPEF)'; eco_own=$$?; \
	wait $$block; echo "=== signoff: block branch ($(BLOCK_LOG))"; cat $(BLOCK_LOG); \
	status=1; own=1; [ -f $(BLOCK_EXIT) ] && . ./$(BLOCK_EXIT); \
	echo "signoff: block exit $$status, own scripts $$own; drain link revision exit $$eco, own scripts $$eco_own"; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ] && [ $$eco -eq 0 ] && [ $$eco_own -eq 0 ]

# 900 MHz speed grade: make signoff-900 (flow/speed_900.mk)
include flow/speed_900.mk
