ACTIVITY_BUILD ?= $(BUILD)/activity
ACTIVITY_CPUS ?= 8-11
ACTIVITY_JOBS ?= 4

.PHONY: load-activity

# LOAD ACTIVITY
load-activity:
	python3 scripts/load_activity.py --build $(ACTIVITY_BUILD) --cpus $(ACTIVITY_CPUS) --jobs $(ACTIVITY_JOBS)
