# Vostok-DCV build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
WORK ?= build/orfs
RESULTS = $(WORK)/results/ihp-sg13g2/vostok_dcv/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(THREADS)
SIGNOFF = signoff run signoff/vostok_dcv.toml -j $(THREADS) -D work=$(WORK)

.PHONY: pictures all model bench synth floorplan place-global place cts grt route finish clock-tree \
        check-floorplan early eco views views-sdc views-sdc-planted views-commit ci signoff clean \
        clock-tree-final scan-shift four-state check-crossing-resets scan-shift-planted \
        four-state-planted check-crossing-resets-planted check-current-density \
        check-current-density-planted check-reset-order check-reset-order-planted own-checks stops-regression stops-regression-planted \
        register-activity register-activity-planted check-antennas-gds check-antennas-gds-planted \
        frame-count frame-count-planted

all: place

# Reference model
model:
	python3 -m pytest -q -p no:cacheprovider model

# Testbench on the RTL, its coverage, and the mutants that it must catch
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Stop regression, outside CI
# The bench's stops run over SEEDS seeds, each from a random start state, built with Verilator as the
# sign-off command builds the bench.
SEEDS ?= 50
stops-regression:
	python3 scripts/stops_regression.py --seeds $(SEEDS) --jobs $(THREADS) --build build/stops_regression

stops-regression-planted:
	python3 scripts/stops_regression.py --seeds 4 --jobs $(THREADS) --build build/stops_regression_planted \
	  --case tests/cases/stops_full_flag.sed --case-file rtl/cdc_fifo.sv; test $$? -eq 1

# Frame count
# Every bench run again, with a check of its own bound into the testbench: no status packet may count
# more frames in frames_completed than have had their fourth pair's spectrum sent whole.
frame-count:
	python3 scripts/frame_count.py --jobs $(THREADS) --build build/frame_count

# A core that counts a frame after its third pair must fail the check
frame-count-planted:
	mkdir -p build/frame_count_planted_log
	python3 scripts/frame_count.py --jobs $(THREADS) --build build/frame_count_planted \
	  --case tests/cases/frame_count_third_pair.sed --case-file rtl/core_ctrl.sv \
	  > build/frame_count_planted_log/run.log; test $$? -eq 1
	grep "+test=config: FAIL .*frame count: status frames_completed" build/frame_count_planted_log/run.log

# Load-enable duty of every register bank on the workload run, which ranks the banks for clock gating
register-activity:
	python3 scripts/register_activity.py --build build/register_activity

register-activity-planted:
	python3 scripts/register_activity.py --build build/register_activity_planted \
	  --case tests/cases/register_activity_wrong_enable.txt; test $$? -eq 1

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

# Skew, insertion delay, clock power and slew, and timing after the clock tree
clock-tree: cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl
	$(ORFS) CORNERS=typ run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_network.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed_timing.tcl TIMING_STAGE=4_cts

# What CI runs on every landing
ci: model bench frame-count frame-count-planted check-floorplan early check-crossing-resets-planted \
    check-antennas-gds-planted

# Timing ECO on the routed database
# The repair runs as a flow variant of its own, so the routed base stays as the flow made it. It reads
# the sign-off command's extraction of the routed base, first in shift mode for hold, then for the nets
# over a slew or capacitance limit, then in the functional mode.
FINAL = $(WORK)/results/ihp-sg13g2/vostok_dcv/eco
ECO_EXTRACTION = $(WORK)/signoff_pre_eco
ECO_SPEF = ECO_SPEF_SLOW=$(CURDIR)/$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
           ECO_SPEF_FAST=$(CURDIR)/$(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef \
           ECO_ROUTE_DRC=$(CURDIR)/$(WORK)/reports/ihp-sg13g2/vostok_dcv/base/5_route_drc.rpt
# A check round then reads the sign-off command's extraction of the ECO's result, in which the nets that
# the ECO made have their wires, and repairs what is still missed.
ECO_CHECK_EXTRACTION = $(WORK)/signoff_eco_check
ECO_CHECK_SPEF = ECO_SPEF_SLOW=$(CURDIR)/$(ECO_CHECK_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
                 ECO_SPEF_FAST=$(CURDIR)/$(ECO_CHECK_EXTRACTION)/parasitics/fast_1p32V_m40C.spef \
                 ECO_ROUTE_DRC=$(CURDIR)/$(WORK)/reports/ihp-sg13g2/vostok_dcv/eco/6_eco_drc.rpt
eco: finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.odb $(FINAL)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_eco_start.sdc
	$(SIGNOFF) --only parasitics -D variant=base --out $(ECO_EXTRACTION)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl $(ECO_SPEF)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl $(ECO_SPEF)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl $(ECO_SPEF)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	$(SIGNOFF) --only parasitics --out $(ECO_CHECK_EXTRACTION)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_check.tcl $(ECO_CHECK_SPEF)
	if test -f $(FINAL)/6_eco_check.changed; then \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc; \
	fi

# Hand-off views
# The views read the sign-off command's own extraction of the ECO database, maximum RC at the slow
# corner, nominal at typical and minimum RC at the fast corner. Each Liberty view is written in a
# session of its own, one mode and one corner at a time. VIEWS_FROM= writes them from a database that
# is already in place, without running the ECO.
VIEWS = build/views
VIEWS_FROM ?= eco
VIEW_EXTRACTION = $(WORK)/signoff_views/parasitics
VIEW_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_SPEF = VIEW_SPEF_SLOW=$(CURDIR)/$(VIEW_EXTRACTION)/slow_1p08V_125C.spef \
            VIEW_SPEF_TYP=$(CURDIR)/$(VIEW_EXTRACTION)/typ_1p20V_25C.spef \
            VIEW_SPEF_FAST=$(CURDIR)/$(VIEW_EXTRACTION)/fast_1p32V_m40C.spef
VIEW_CHECK = $(ORFS) FLOW_VARIANT=eco run OPENROAD_EXE=sta RUN_SCRIPT=$(CURDIR)/scripts/check_view_sdc.tcl \
             VIEWS_DIR=$(CURDIR)/$(VIEWS)
views: $(VIEWS_FROM)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(SIGNOFF) --only parasitics --out $(WORK)/signoff_views
	cp $(FINAL)/6_final.gds $(VIEWS)/vostok_dcv.gds
	cp $(FINAL)/6_final.v $(VIEWS)/vostok_dcv.v
	for pair in $(VIEW_CORNERS); do \
	  cp $(VIEW_EXTRACTION)/$${pair#*:}.spef $(VIEWS)/vostok_dcv_$${pair%%:*}.spef || exit 1; \
	done
	for mode in func shift; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/write_view_sdc.tcl VIEW_MODE=$$mode \
	    $(VIEW_SPEF) VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_LOG_NAME_STEM=views_$${mode}_sdc || exit 1; \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl CORNERS=$$corner \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(CURDIR)/$(VIEW_EXTRACTION)/$${pair#*:}.spef \
	      VIEWS_DIR=$(CURDIR)/$(VIEWS) RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	  done; \
	done
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/write_lef.tcl VIEWS_DIR=$(CURDIR)/$(VIEWS)
	$(MAKE) --no-print-directory views-sdc

# Resolved constraints against their source, read in sta from the views alone
# Each mode is timed at the slow and the fast corner, once from constraints/ and once from the resolved
# file in a session of its own, and the worst slacks must agree within 5 ps.
VIEW_SDC_CORNERS = slow fast
VIEW_FIGURES = $(WORK)/views_sdc
views-sdc:
	mkdir -p $(VIEW_FIGURES)
	for mode in func shift; do \
	  for corner in $(VIEW_SDC_CORNERS); do \
	    for role in source resolved; do \
	      $(VIEW_CHECK) CORNERS=$$corner VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ROLE=$$role \
	        VIEW_SDC=$(CURDIR)/$(VIEWS)/vostok_dcv_$$mode.sdc VIEW_FIGURES=$(CURDIR)/$(VIEW_FIGURES)/$${mode}_$$corner.txt \
	        RUN_LOG_NAME_STEM=views_sdc_$${mode}_$${corner}_$$role || exit 1; \
	    done; \
	  done; \
	done

# A resolved file that lost its propagated clocks must fail the comparison
views-sdc-planted:
	mkdir -p build/views_planted
	sed -f tests/cases/view_sdc_ideal_clocks.sed $(VIEWS)/vostok_dcv_func.sdc > build/views_planted/vostok_dcv_func.sdc
	$(VIEW_CHECK) CORNERS=slow VIEW_MODE=func VIEW_CORNER=slow VIEW_ROLE=resolved \
	  VIEW_SDC=$(CURDIR)/build/views_planted/vostok_dcv_func.sdc VIEW_FIGURES=$(CURDIR)/$(VIEW_FIGURES)/func_slow.txt \
	  RUN_LOG_NAME_STEM=views_sdc_planted; test $$? -ne 0
	grep "^FAIL func" $(WORK)/logs/ihp-sg13g2/vostok_dcv/eco/views_sdc_planted.log

# Committed views
# views/ is to hold the LEF and the six Liberty views of the database that is signed off, which every
# sign-off run then compares with build/views.
views-commit:
	mkdir -p views
	cp $(VIEWS)/vostok_dcv.lef $(VIEWS)/vostok_dcv_*.lib views/

# Own checks on the routed design
# Each reads the flow's results as they are and fails when they are missing, so none of them starts
# the flow again.
NETLIST ?= $(FINAL)/6_final.v
IR_DIR ?= build/signoff/vostok_dcv/ir
SPEF_DIR ?= build/signoff/vostok_dcv/parasitics
RESET_ORDER = openroad -no_init -threads $(THREADS) -exit scripts/report_reset_order.tcl

clock-tree-final:
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl TIMING_STAGE=6_final

four-state:
	python3 scripts/four_state_sim.py --netlist $(NETLIST) --out build/four_state/run

check-crossing-resets:
	python3 scripts/check_crossing_resets.py $(NETLIST) --work build/r7

scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST)

# Both corners run even when the first fails, so that every order is reported
check-reset-order:
	@status=0; \
	CORNER=slow ODB=$(FINAL)/6_final.odb SPEF=$(SPEF_DIR)/slow_1p08V_125C.spef $(RESET_ORDER) || status=1; \
	CORNER=fast ODB=$(FINAL)/6_final.odb SPEF=$(SPEF_DIR)/fast_1p32V_m40C.spef $(RESET_ORDER) || status=1; \
	exit $$status

check-current-density:
	python3 scripts/check_current_density.py --ir-dir $(IR_DIR) --odb $(FINAL)/6_final.odb

# Liberty views against the block's timing
# Each view is timed in a session of its own on the ECO database, with the extraction and the Liberty
# that wrote it, and every arc must agree with the block within the bar that scripts/check_views.tcl
# gives. The figures of each view go to build/orfs/views_check.
.PHONY: check-views check-views-planted
VIEW_CHECKS = $(WORK)/views_check
CHECK_VIEW = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
             VIEW_DB=$(CURDIR)/$(FINAL)/6_final.odb
check-views:
	mkdir -p $(VIEW_CHECKS)
	@status=0; \
	for mode in func shift; do \
	  for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%%:*}; \
	    $(CHECK_VIEW) CORNERS=$$corner VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_LIB=$(CURDIR)/$(VIEWS)/vostok_dcv_$${mode}_$$corner.lib \
	      VIEW_SPEF=$(CURDIR)/$(VIEW_EXTRACTION)/$${pair#*:}.spef \
	      VIEW_FIGURES=$(CURDIR)/$(VIEW_CHECKS)/$${mode}_$$corner.txt \
	      RUN_LOG_NAME_STEM=views_check_$${mode}_$$corner || status=1; \
	  done; \
	done; \
	exit $$status

# A view with one setup arc moved must fail on that arc
check-views-planted:
	mkdir -p build/views_planted
	sed -f tests/cases/view_setup_moved.sed $(VIEWS)/vostok_dcv_func_slow.lib > build/views_planted/vostok_dcv_func_slow.lib
	test $$(diff $(VIEWS)/vostok_dcv_func_slow.lib build/views_planted/vostok_dcv_func_slow.lib | grep -c '^>') -eq 1
	$(CHECK_VIEW) CORNERS=slow VIEW_MODE=func VIEW_CORNER=slow \
	  VIEW_LIB=$(CURDIR)/build/views_planted/vostok_dcv_func_slow.lib \
	  VIEW_SPEF=$(CURDIR)/$(VIEW_EXTRACTION)/slow_1p08V_125C.spef \
	  VIEW_FIGURES=$(CURDIR)/build/views_planted/func_slow.txt RUN_LOG_NAME_STEM=views_check_planted; test $$? -ne 0
	grep "^FAIL setup to clk_acq ing_valid rise:" $(WORK)/logs/ihp-sg13g2/vostok_dcv/eco/views_check_planted.log
	test $$(grep -c "^FAIL setup\|^FAIL hold" $(WORK)/logs/ihp-sg13g2/vostok_dcv/eco/views_check_planted.log) -eq 1

# Antennas on the GDS
# The sign-off command's check_antennas sees of a memory only what its LEF states, so this check runs a
# strict copy of the kit's antenna deck on the final GDS, with the metal and gates inside the memories.
# It takes over half an hour.
ANTENNA_DIR = build/antennas
check-antennas-gds:
	python3 scripts/check_antennas_gds.py --gds $(FINAL)/6_final.gds --top vostok_dcv --out $(ANTENNA_DIR)/final \
	  --threads $(THREADS)

# A memory pin with a 400 um wire must fail, and the same pin with a diode on the wire must pass
check-antennas-gds-planted:
	mkdir -p $(ANTENNA_DIR)
	python3 tests/cases/antenna_planted.py --out $(ANTENNA_DIR)/planted.gds
	python3 tests/cases/antenna_planted.py --diode --out $(ANTENNA_DIR)/protected.gds
	python3 scripts/check_antennas_gds.py --gds $(ANTENNA_DIR)/planted.gds --top antenna_planted \
	  --out $(ANTENNA_DIR)/planted --threads $(THREADS); test $$? -eq 1
	python3 scripts/check_antennas_gds.py --gds $(ANTENNA_DIR)/protected.gds --top antenna_planted \
	  --out $(ANTENNA_DIR)/protected --threads $(THREADS)

# Planted faults that each own check must catch
four-state-planted:
	python3 scripts/four_state_sim.py --netlist $(NETLIST) --case tests/cases/four_state_no_reset.sed \
	  --expect-unknown core_busy --out build/four_state/planted

scan-shift-planted:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --faults tests/cases/scan_shift_faults.txt \
	  --build build/scan_shift/planted; test $$? -eq 1

check-current-density-planted:
	python3 scripts/check_current_density.py --ir-dir tests/cases/current_density_planted \
	  --odb $(FINAL)/6_final.odb; test $$? -eq 1

# Each plant must fail the check and move the order of the reset that it names to missed
# The run without a plant gives each reset's own line, because an order that the design already misses
# would fail the check whether the plant took effect or not.
RESET_ORDER_PLANTS = reset_order_late_synchronizer:rst_acq_n reset_order_late_capture_clock:rst_link_n
check-reset-order-planted:
	mkdir -p build/reset_order_planted
	-CORNER=fast ODB=$(FINAL)/6_final.odb SPEF=$(SPEF_DIR)/fast_1p32V_m40C.spef $(RESET_ORDER) \
	  > build/reset_order_planted/none.log 2>&1
	@status=0; \
	for plant in $(RESET_ORDER_PLANTS); do \
	  fault=$${plant%%:*}; reset=$${plant#*:}; log=build/reset_order_planted/$$fault.log; \
	  CORNER=fast ODB=$(FINAL)/6_final.odb SPEF=$(SPEF_DIR)/fast_1p32V_m40C.spef \
	    PLANTED=tests/cases/$$fault.tcl $(RESET_ORDER) > $$log 2>&1; result=$$?; \
	  clean=$$(grep -E "^ORDER fast +$$reset " build/reset_order_planted/none.log); \
	  planted=$$(grep -E "^ORDER fast +$$reset " $$log); \
	  echo "Without plant: $$clean"; \
	  if test $$result -eq 1 && test -n "$$clean" && test "$$planted" != "$$clean" && \
	     echo "$$planted" | grep -q " MISSED$$"; then \
	    echo "CAUGHT $$fault: $$planted"; \
	  else \
	    echo "NOT CAUGHT $$fault on $$reset, exit status $$result, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

check-crossing-resets-planted:
	python3 scripts/check_crossing_resets.py tests/cases/crossing_reset_clean.v --work build/r7
	python3 scripts/check_crossing_resets.py tests/cases/crossing_reset_planted.v --work build/r7; test $$? -eq 1

OWN_CHECKS = check-floorplan clock-tree-final scan-shift four-state check-crossing-resets check-current-density \
             check-reset-order check-views check-antennas-gds
PLANTED_CHECKS = scan-shift-planted four-state-planted check-crossing-resets-planted \
                 check-current-density-planted check-reset-order-planted check-views-planted \
                 check-antennas-gds-planted

own-checks:
	@mkdir -p build/own_checks
	@failed=0; \
	for check in $(OWN_CHECKS) $(PLANTED_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/own_checks/$$check.log 2>&1; then \
	    echo "PASS $$check"; \
	  else \
	    echo "FAIL $$check, see build/own_checks/$$check.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Pictures for the documents
# The layout is the routed database after the ECO, and the frame store picture is the legalized
# placement before the clock tree.
pictures:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FINAL)/6_final.odb PICTURE_PNG=doc/images/layout.png \
	  openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(RESULTS)/3_place.odb PICTURE_PNG=doc/images/frame_store.png \
	  openroad -no_init -exit scripts/frame_store_picture.tcl

# Whole sign-off from a clean checkout
# The sign-off run comes first, because the current density check reads its supply analysis.
# RECORD=--record writes runs/signoff.csv from this run instead of comparing with it. RELEASE=--release
# applies the release bars, under which nothing may be open and the figures must match the record.
RECORD ?=
RELEASE ?=
# The own checks run after a failed sign-off run too, and the target fails if either failed.
signoff: eco views
	@status=0; \
	$(SIGNOFF) $(RECORD) $(RELEASE) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/orfs build/signoff
