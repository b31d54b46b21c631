# The back-end stages get eight threads on cores 8 to 14, beside the front-end jobs on 0 to 7.
BACKEND_THREADS ?= 8
BACKEND_CPUS ?= 8-14
BACKEND_OPENROAD = taskset -c $(BACKEND_CPUS) openroad -exit -no_init -threads $(BACKEND_THREADS)

.PHONY: cts route post-route-repair clock-trim final gds image-final power-sources signoff release

# CLOCK TREE
cts: place
	$(STAGE) $(BUILD)/stamps/4_cts "flow/cts.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/3_place.odb" $(BUILD)/4_2_cts_func.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/4_cts.log flow/cts.tcl
	$(STAGE) $(BUILD)/stamps/4_cts_shift "flow/cts_shift.tcl $(COMMON) $(BUILD)/4_2_cts_func.odb" $(BUILD)/4_cts.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/4_cts_shift.log flow/cts_shift.tcl

# ROUTING
route: cts
	$(STAGE) $(BUILD)/stamps/5_route "flow/route.tcl flow/clock_report.tcl $(COMMON) $(BUILD)/4_cts.odb" $(BUILD)/5_route.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/5_route.log flow/route.tcl
	$(STAGE) $(BUILD)/stamps/5_repair "flow/route_repair.tcl $(COMMON) $(BUILD)/5_route.odb $(BUILD)/5_route.spef" $(BUILD)/5_repair.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/5_repair.log flow/route_repair.tcl

# POST-ROUTE REPAIR
# Rounds of extraction and repair for nets near their slew and load limits and for setup or hold
# short of its margin, each judged on the extraction of its own route with sign-off's capacitance.
post-route-repair: route
	$(STAGE) $(BUILD)/stamps/5_post_repair "flow/extract.tcl flow/post_route_repair.tcl flow/corner_parasitics.tcl scripts/post_route_repair.sh $(COMMON) $(BUILD)/5_repair.odb" $(BUILD)/5_post_repair.odb \
	  env OPENROAD="$(BACKEND_OPENROAD)" scripts/post_route_repair.sh

# CLOCK TRIM
# The core clock's arrivals read on the routed extraction at the slow corner, and the buffers of
# registers clocked more than 0.57 ns after the earliest pin, or more than 2.62 ns after the port,
# made one size larger.
clock-trim: post-route-repair
	$(STAGE) $(BUILD)/stamps/5_clock_trim "flow/extract.tcl flow/clock_trim.tcl flow/corner_parasitics.tcl $(COMMON) $(BUILD)/5_post_repair.odb" $(BUILD)/5_clock_trim.odb \
	  sh -c 'DATABASE=$(BUILD)/5_post_repair.odb SPEF=$(BUILD)/5_post_repair.spef $(BACKEND_OPENROAD) -log $(BUILD)/logs/5_clock_trim_extract.log flow/extract.tcl \
	    && INPUT=$(BUILD)/5_post_repair.odb SPEF=$(BUILD)/5_post_repair.spef OUTPUT=$(BUILD)/5_clock_trim.odb \
	      $(BACKEND_OPENROAD) -log $(BUILD)/logs/5_clock_trim.log flow/clock_trim.tcl'

# FINAL
final: clock-trim
	$(STAGE) $(BUILD)/stamps/6_fill "flow/fill.tcl $(COMMON) $(BUILD)/5_clock_trim.odb" $(BUILD)/6_fill.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/6_fill.log flow/fill.tcl
	$(STAGE) $(BUILD)/stamps/6_final "flow/final.tcl flow/clock_report.tcl flow/corner_parasitics.tcl $(COMMON) $(BUILD)/6_fill.odb" $(BUILD)/6_final.odb \
	  $(BACKEND_OPENROAD) -log $(BUILD)/logs/6_final.log flow/final.tcl

gds: final
	$(STAGE) $(BUILD)/stamps/6_gds "flow/stream_gds.py $(BUILD)/6_final.def" $(BUILD)/6_final.gds \
	  taskset -c $(BACKEND_CPUS) python3 flow/stream_gds.py

# PICTURE OF THE FINAL LAYOUT
image-final: final
	STAGE=6_final python3 scripts/layout_image.py

# POWER SOURCES
# The [power] sources of signoff/jpegdec.toml, written from the floorplan for pasting in when the outline changes.
power-sources: floorplan
	DATABASE=$(BUILD)/2_floorplan.odb OUTPUT=$(BUILD)/power_sources.toml $(BACKEND_OPENROAD) scripts/power_sources.tcl

# SIGN-OFF
# Both revisions from one build. The base's sign-off runs beside the ECO's stages, which start from
# the base's routed database and take their own cores. The ECO's sign-off follows, beside the base's
# own checks and make lanes, and the ECO's own checks come last. The two sign-off runs never overlap,
# since one run held up to 33 GB of a 47 GB machine. Each sign-off run's output is in
# build/signoff/NAME.log, printed when it ends. Every run and check runs even when an earlier one
# fails, and the target fails if any did.
SIGNOFF_CPUS ?= $(BACKEND_CPUS)
ECO_STAGE_CPUS ?= 0-7
signoff: gds
	@mkdir -p build/signoff
	status=0; \
	echo "== sign-off of the base revision beside the ECO stages"; \
	$(MAKE) --no-print-directory eco-gds eco-image ECO_AFTER= ECO_CPUS=$(ECO_STAGE_CPUS) \
	  > build/signoff/eco_stages.log 2>&1 & stages=$$!; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/jpegdec.toml --out build/signoff/full -j 6 $(SIGNOFF_FLAGS) \
	  > build/signoff/full.log 2>&1 || status=1; \
	wait $$stages || status=1; \
	cat build/signoff/eco_stages.log build/signoff/full.log; \
	echo "== sign-off of the ECO revision beside the base's own checks and the lane-count benches"; \
	$(MAKE) --no-print-directory own-checks > build/signoff/own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory lanes LANES_CORES=4 > build/signoff/lanes.log 2>&1 & lanes=$$!; \
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/jpegdec_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) \
	  -D fast_lib=$(FAST_LIB) --out build/signoff/eco -j 6 $(SIGNOFF_FLAGS) > build/signoff/eco.log 2>&1 || status=1; \
	wait $$checks || status=1; \
	wait $$lanes || status=1; \
	cat build/signoff/eco.log build/signoff/own_checks.log build/signoff/lanes.log; \
	echo "== own checks of the ECO revision"; \
	$(MAKE) --no-print-directory eco-checks ECO_AFTER= || status=1; \
	exit $$status

# The release bars on both revisions, one after the other, since two sign-off runs side by side ran
# out of memory on a 47 GB machine. Sign-off compares their figures with the ones that a run of
# make signoff with SIGNOFF_FLAGS=--record wrote to runs/signoff.csv, and takes no --record in the same
# run. Both runs always run, and the target fails if either did.
release: gds
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory eco-gds ECO_AFTER=
	status=0; \
	echo "== release bars of the base revision"; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/jpegdec.toml --release --out build/signoff/release -j 6 \
	  || status=1; \
	echo "== release bars of the ECO revision"; \
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/jpegdec_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) \
	  -D fast_lib=$(FAST_LIB) --release --out build/signoff/release_eco -j 6 || status=1; \
	exit $$status
