# Euonymus-RIE build

PYTHON ?= python3
OPENROAD ?= openroad
NUM_CORES := 8
export NUM_CORES

BUILD := $(CURDIR)/build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
export PLATFORM_DIR

.PHONY: platform

# Run-time platform

platform: $(PLATFORM_DIR)/manifest.txt

$(PLATFORM_DIR)/manifest.txt: scripts/kit_setup.py
	$(PYTHON) scripts/kit_setup.py --out $(PLATFORM_DIR)
