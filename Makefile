# Vostok-DCV build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
WORK ?= build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/vostok_dcv/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS)
SIGNOFF = signoff run signoff/vostok_dcv.toml -j $(THREADS)

.PHONY: all model bench synth floorplan place-global place cts grt route finish clock-tree \
        check-floorplan early views ci signoff clean

all: place

# Reference model
model:
	python3 -m pytest -q -p no:cacheprovider model

# Testbench on the RTL, its coverage, and the mutants that it must catch
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place-global:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: place-global
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# Floorplan and scan targets on the legalized placement
# Global placement is not legal yet, and a buffer that its timing repair adds can sit in the notch
# until legalization, so the check reads the database after detailed placement.
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl PLACED_DB=$(RESULTS)/3_place.odb

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(WORK)/signoff_early

# Skew, insertion delay and timing after the clock tree
clock-tree: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed_timing.tcl TIMING_STAGE=4_cts

# What CI runs on every landing
ci: model bench check-floorplan early

# Hand-off views
# Each Liberty view is written in a session of its own, one mode and one corner at a time.
VIEWS = build/views
views: finish
	mkdir -p $(VIEWS)
	for mode in func shift; do \
	  for corner in slow fast typ; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=$$corner VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS) || exit 1; \
	  done; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_lef.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/vostok_dcv.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/vostok_dcv.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/vostok_dcv.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/shared.sdc $(VIEWS)/

# Whole sign-off from a clean checkout
signoff: finish views
	$(SIGNOFF)

clean:
	rm -rf build/orfs build/signoff
