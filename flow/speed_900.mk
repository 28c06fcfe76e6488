# 900 MHz speed grade
#
# The same RTL, outline and pins as release 1.1, built into build/stb_900 with flow/config_900.mk and
# the constraints of constraints/stb_900.patch. Release 1.1's targets are unchanged: these targets
# call them with the speed grade's folder, flow settings and sign-off configuration.

SPEED_BUILD    = build/stb_900
SPEED_SDC_DIR  = $(SPEED_BUILD)/constraints
SPEED_CONFIG   = signoff/stb_900.toml
SPEED_RESULTS  = $(SPEED_BUILD)/results/asap7/stb
SPEED_ROUTE_OUT = build/signoff/stb_900_route
SPEED_CLOCK_OUT = build/signoff/stb_900_clock
SPEED_SIGNOFF_OUT = build/signoff/stb_900
SPEED_SPEF     = $(SPEED_SIGNOFF_OUT)/parasitics/{corner}.spef

SPEED_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config_900.mk \
	STB_CONSTRAINTS=$(abspath $(SPEED_SDC_DIR)) \
	WORK_HOME=$(abspath $(BUILD)) \
	FLOW_VARIANT=$(VARIANT) \
	ENTRIES=$(ENTRIES) $(FLOW_SETTINGS)
SPEED_MAKE = $(MAKE) --no-print-directory BUILD=$(SPEED_BUILD) 'ORFS=$$(SPEED_ORFS)'

.PHONY: speed-constraints synth-900 place-900 cts-900 grt-900 finish-900 eco-900 signoff-900 \
	check-own-900 views-900 pin-orders-900 early-900

# Constraints
speed-constraints: $(SPEED_SDC_DIR)/stb_func.sdc

$(SPEED_SDC_DIR)/stb_func.sdc: constraints/stb_func.sdc constraints/stb_func_case.sdc constraints/stb_shift.sdc \
		constraints/stb_900.patch
	rm -rf $(SPEED_SDC_DIR)
	mkdir -p $(SPEED_BUILD)
	cp -r constraints $(SPEED_SDC_DIR)
	patch -s -d $(SPEED_BUILD) -p1 < constraints/stb_900.patch
	rm -f $(SPEED_SDC_DIR)/*.patch

# Flow stages
synth-900 place-900 cts-900 finish-900: speed-constraints
	$(SPEED_MAKE) $(@:-900=)

# Global route alone, for judging a placement before detailed routing
grt-900: speed-constraints
	$(SPEED_MAKE) cts
	$(MAKE) --no-print-directory BUILD=$(SPEED_BUILD) 'ORFS=$$(SPEED_ORFS)' grt-stage

.PHONY: grt-stage
grt-stage:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(FLOW_THREADS) 5_1_grt

early-900: speed-constraints
	signoff run $(SPEED_CONFIG) --early $(or $(PLACED_900),$(SPEED_RESULTS)/$(VARIANT)/3_place.odb) \
	  --out build/signoff/stb_900_early

# Closure ECO, as in release 1.1: a clock class on the routed base, then a hold class on its result.
# The hold class repairs with HB4xp67 first, as in release 1.1, then endpoints whose setup at SS is
# too short for that step get the smaller steps of SPEED_HOLD_STEPS, and every hold cell goes to the
# middle of its loads (eco/hold.tcl)
SPEED_HOLD_STEPS = HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
eco-900: speed-constraints
	$(SPEED_MAKE) VARIANT=eco_clock ECO_MOVES=clock ECO_SPEF='$(CURDIR)/$(SPEED_ROUTE_OUT)/parasitics/{corner}.spef' eco-stage
	signoff run $(SPEED_CONFIG) -D variant=eco_clock --only parasitics --out $(SPEED_CLOCK_OUT) -j 8
	$(SPEED_MAKE) VARIANT=eco ECO_MOVES=hold ECO_SOURCE=$(abspath $(SPEED_RESULTS))/eco_clock \
	  ECO_SPEF='$(CURDIR)/$(SPEED_CLOCK_OUT)/parasitics/{corner}.spef' ECO_HOLD_STEPS='$(SPEED_HOLD_STEPS)' ECO_HOLD_AT_LOADS=1 eco-stage

# Own scripts on the speed grade's signed-off block
check-own-900: speed-constraints
	$(MAKE) --no-print-directory -k check-own VARIANT=stb_900_eco FINAL=$(SPEED_RESULTS)/eco/6_final.odb \
	  SPEF='$(SPEED_SPEF)' CHECK_SDC_DIR=$(SPEED_SDC_DIR) CHECK_PERIOD_NS=1.111

# Full sign-off of the speed grade from a clean checkout
signoff-900: speed-constraints
	$(SPEED_MAKE) finish
	signoff run $(SPEED_CONFIG) -D variant=base --only parasitics --out $(SPEED_ROUTE_OUT) -j 8
	$(MAKE) --no-print-directory eco-900
	signoff run $(SPEED_CONFIG) -j 8 --record; status=$$?; \
	$(MAKE) --no-print-directory check-own-900; own=$$?; \
	echo "signoff-900: exit $$status, own scripts $$own"; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# Hand-off views and pin orders
# As make views for release 1.1, with the speed grade's constraints (Liberty at 1.111 ns) and extraction
SPEED_VIEW_DIR = $(SPEED_BUILD)/views/eco
views-900: speed-constraints
	@results=$(SPEED_RESULTS)/eco; dir=$(SPEED_VIEW_DIR); spef=$(SPEED_SIGNOFF_OUT)/parasitics; \
	echo "views-900: from $$results and $$spef"; \
	mkdir -p $$dir || exit 1; \
	cp $$results/6_final.gds $$dir/stb.gds && cp $$results/6_final.v $$dir/stb.v && \
	cp $(SPEED_SDC_DIR)/stb_func.sdc constraints/stb_func_case.sdc constraints/stb_shift.sdc $$dir/ || exit 1; \
	grep -v set_driving_cell $(SPEED_SDC_DIR)/stb_func.sdc > $$dir/stb_func_model.sdc; \
	for corner in $(VIEW_CORNERS); do \
	  cp $$spef/$$corner.spef $$dir/stb_$$corner.spef || exit 1; \
	  FLOW_HOME=$(FLOW_HOME) VIEW_DB=$$results/6_final.odb VIEW_SDC=$$dir/stb_func_model.sdc VIEW_SPEF=$$dir/stb_$$corner.spef \
	  VIEW_CORNER=$$corner VIEW_DIR=$$dir $(ECO_OPENROAD) scripts/block_views.tcl \
	    > $$dir/stb_$$corner.log 2>&1 || { tail -5 $$dir/stb_$$corner.log; exit 1; }; \
	  grep "^block_views:" $$dir/stb_$$corner.log; \
	done

pin-orders-900:
	rm -rf $(SPEED_BUILD)/pin_orders
	PIN_ORDER_DB=$(SPEED_RESULTS)/eco/6_final.odb PIN_ORDER_DIR=$(SPEED_BUILD)/pin_orders \
	  openroad -no_init -no_splash -exit scripts/pin_order.tcl
	diff -r doc/pin_orders/base $(SPEED_BUILD)/pin_orders
	@echo "pin-orders-900: equal to release 1.1's pin orders in doc/pin_orders/base"
