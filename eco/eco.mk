# The revision starts from the base's routed database in $(BUILD) and writes everything to $(ECO_BUILD). ECO_AFTER is the base target that it waits for; with a base copied
# in from elsewhere, set it empty.
ECO_BUILD ?= build/jpegdec_eco
ECO_AFTER ?= final
ECO_CPUS ?= $(BACKEND_CPUS)
ECO_THREADS ?= $(BACKEND_THREADS)
ECO_OPENROAD = taskset -c $(ECO_CPUS) openroad -exit -no_init -threads $(ECO_THREADS)
ECO_SIGNOFF_CPUS ?= $(ECO_CPUS)
ECO_CHECKS ?= build/checks_eco

# The revised fast-corner Liberty replaces the kit's here once it is released. The ECO's hold repair,
# its final report, its sign-off, its clock-tree check and its fast views all take this one setting.
FAST_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
ECO_ENV = BUILD=$(BUILD) ECO_BUILD=$(ECO_BUILD) FAST_LIB=$(FAST_LIB)
ECO_SDC = $(ECO_BUILD)/jpegdec_func.sdc $(ECO_BUILD)/jpegdec_shift.sdc

.PHONY: eco-constraints eco-survey eco-revision eco-gds eco-image eco-checks eco-signoff eco-early

# CONSTRAINTS
# Copies of the base's mode constraints with the ECO's hold uncertainty and transition limit.
eco-constraints:
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(STAGE) $(ECO_BUILD)/stamps/7_constraints "eco/constraints.patch $(SDC)" $(ECO_BUILD)/jpegdec_shift.sdc \
	  sh -c 'rm -rf $(ECO_BUILD)/constraints && mkdir -p $(ECO_BUILD)/constraints/flow \
	    && cp $(SDC) $(ECO_BUILD)/constraints/flow/ \
	    && patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/constraints < eco/constraints.patch \
	    && cp $(ECO_BUILD)/constraints/flow/jpegdec_func.sdc $(ECO_BUILD)/constraints/flow/jpegdec_shift.sdc $(ECO_BUILD)/'

# BASE HOLD SURVEY
# The base's worst fast-corner hold endpoints and its slews over the ECO's limit, in each mode.
eco-survey: eco-constraints
	for mode in func shift; do \
	  $(ECO_ENV) MODE=$$mode DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef \
	    SURVEY=$(ECO_BUILD)/reports/survey_base_$$mode.tsv \
	    $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/survey_base_$$mode.log eco/survey.tcl || exit 1; \
	done

# EDITS, ROUTE AND FINAL VIEWS
# The route is extracted once, and the nets that it left near the transition limit are mended and
# routed again.
eco-revision: $(ECO_AFTER) eco-constraints
	$(STAGE) $(ECO_BUILD)/stamps/7_eco "eco/eco.tcl eco/setup.tcl flow/corner_parasitics.tcl $(ECO_SDC) $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(FAST_LIB)" \
	  $(ECO_BUILD)/7_eco_route.odb \
	  env $(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/7_eco.log eco/eco.tcl
	$(STAGE) $(ECO_BUILD)/stamps/7_slew "eco/extract.tcl eco/slew_repair.tcl eco/setup.tcl flow/corner_parasitics.tcl $(ECO_SDC) $(ECO_BUILD)/7_eco_route.odb" \
	  $(ECO_BUILD)/7_eco_slew.odb \
	  sh -c 'env $(ECO_ENV) DATABASE=$(ECO_BUILD)/7_eco_route.odb SPEF=$(ECO_BUILD)/7_eco_route.spef \
	      $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/7_slew_extract.log eco/extract.tcl \
	    && env $(ECO_ENV) SPEF=$(ECO_BUILD)/7_eco_route.spef $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/7_slew.log eco/slew_repair.tcl'
	$(STAGE) $(ECO_BUILD)/stamps/7_fill "eco/fill.tcl eco/setup.tcl $(ECO_SDC) $(ECO_BUILD)/7_eco_slew.odb $(BUILD)/6_final.odb" \
	  $(ECO_BUILD)/7_eco.odb \
	  env $(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/7_fill.log eco/fill.tcl
	$(STAGE) $(ECO_BUILD)/stamps/7_final "eco/final.tcl eco/setup.tcl flow/corner_parasitics.tcl $(ECO_SDC) $(ECO_BUILD)/7_eco.odb $(FAST_LIB)" \
	  $(ECO_BUILD)/6_final.odb \
	  env $(ECO_ENV) $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/7_final.log eco/final.tcl

eco-gds: eco-revision
	$(STAGE) $(ECO_BUILD)/stamps/7_gds "flow/stream_gds.py $(ECO_BUILD)/6_final.def" $(ECO_BUILD)/6_final.gds \
	  env BUILD=$(ECO_BUILD) taskset -c $(ECO_CPUS) python3 flow/stream_gds.py

# PICTURE OF THE NEW CELLS
eco-image: eco-revision
	BUILD=$(ECO_BUILD) taskset -c $(ECO_CPUS) python3 eco/eco_image.py

# OWN CHECKS
# Every own check of the base, run on the ECO's database, netlist and GDS, with hold buffers held under
# 8% of the cell area (counted as every buffer or delay cell that the base lacks, with the base's own
# hold buffers) and utilization from the base's floorplan to the ECO's final database; then the ECO's
# cell budgets against the base's count.
eco-checks: eco-gds
	status=0; \
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) HOLD_LIMIT=8 \
	  PRE_REPAIR=$(BUILD)/6_final.odb UTILIZATION_DATABASES="$(BUILD)/2_floorplan.odb $(ECO_BUILD)/6_final.odb" \
	  CLOCK_FAST_LIB=$(FAST_LIB) || status=1; \
	echo "== eco-budget"; \
	BASE=$(BUILD)/6_final.odb DATABASE=$(ECO_BUILD)/6_final.odb \
	  $(ECO_OPENROAD) eco/budget.tcl || status=1; \
	exit $$status

# SIGN-OFF
# The ECO revision alone, for a base built earlier; make signoff runs both.
eco-signoff: eco-gds
	status=0; \
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/jpegdec_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) \
	  -D fast_lib=$(FAST_LIB) --out build/signoff/eco -j 6 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# EARLY CHECK
# The ECO's constraints on the base's placed database, run in CI.
eco-early: eco-constraints
	signoff run signoff/jpegdec_eco.toml --early $(BUILD)/3_place.odb -D build=$(ECO_BUILD) -D fast_lib=$(FAST_LIB) \
	  --out build/signoff/eco_early
