BUILD ?= build/jpegdec
CHECKS ?= build/checks
CHECK_CPUS ?= 0-3
PYTHON_EXE ?= python3
CHECK_OPENROAD = timeout 1800 taskset -c $(CHECK_CPUS) openroad -exit -no_init -threads 4

.PHONY: own-checks scan-shift reset-sim clock-tree utilization tm2-spacing hold-buffers

# Runs an openroad check (log name, variables, script) with its log in $(CHECKS), prints the result
# lines and keeps the exit code. A run that stops without a result line of its own says so.
define openroad_check
	@mkdir -p $(CHECKS)
	@$(2) $(CHECK_OPENROAD) $(3) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|REPORT|NOTE|  )' $(CHECKS)/$(1).log; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL $(1): openroad ran past its time limit, see $(CHECKS)/$(1).log"; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/$(1).log; then \
	  echo "FAIL $(1): openroad stopped with $$status, see $(CHECKS)/$(1).log"; fi; \
	exit $$status
endef

# Runs a check under a time limit and says so when the limit stops it.
define timed_check
	@timeout $(1) $(2) || { status=$$?; \
	  [ $$status -ne 124 ] || echo "FAIL $(2) ran past $(1) s"; exit $$status; }
endef

# SCAN SHIFT
SCAN_DESIGN ?= $(BUILD)/6_final.v
scan-shift:
	$(call timed_check,1800,taskset -c $(CHECK_CPUS) python3 scripts/scan_shift.py $(SCAN_DESIGN) --build $(CHECKS)/scan_shift)

# RESET SIMULATION
reset-sim:
	$(call timed_check,900,python3 scripts/reset_sim.py --build $(CHECKS)/reset_sim)

# CLOCK TREE
# Every mode at both corners, one session each. Each session extracts a routed database with the
# flow's rules into $(CHECKS) and reads the SPEF back, unless CLOCK_SPEF_DIR names a folder of
# slow.spef and fast.spef from sign-off. The ECO's checks set CLOCK_FAST_LIB to its FAST_LIB.
CLOCK_DATABASE ?= $(BUILD)/6_final.odb
CLOCK_SPEF_DIR ?=
CLOCK_FAST_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
clock-tree:
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-$$mode-$$corner || status=1; \
	done; done; exit $$status

clock-tree-%:
	$(call openroad_check,clock_tree_$*,DATABASE=$(CLOCK_DATABASE) MODE=$(word 1,$(subst -, ,$*)) \
	  CORNER=$(word 2,$(subst -, ,$*)) SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(word 2,$(subst -, ,$*)).spef) \
	  EXTRACTION=$(abspath $(CHECKS))/clock_tree_$*.spef FAST_LIB=$(CLOCK_FAST_LIB),\
	  scripts/clock_tree_report.tcl)

# UTILIZATION
UTILIZATION_DATABASES ?= $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final,$(BUILD)/$(stage).odb)
utilization:
	$(call openroad_check,utilization,DATABASES="$(UTILIZATION_DATABASES)",scripts/utilization.tcl)

# TOPMETAL2 SPACING
TM2_GDS ?= $(BUILD)/6_final.gds
tm2-spacing:
	$(call timed_check,900,$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_GDS))

# HOLD BUFFERS
# The base revision reports the share. The ECO sets HOLD_LIMIT=8.
HOLD_DATABASE ?= $(BUILD)/6_final.odb
HOLD_LIMIT ?=
PRE_REPAIR ?=
hold-buffers:
	$(call openroad_check,hold_buffers,DATABASE=$(HOLD_DATABASE) HOLD_LIMIT=$(HOLD_LIMIT) \
	  PRE_REPAIR=$(PRE_REPAIR),scripts/hold_buffers.tcl)

# ALL OWN CHECKS
# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@status=0; for target in scan-shift reset-sim clock-tree utilization tm2-spacing hold-buffers; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status
