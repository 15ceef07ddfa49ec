# OWN CHECKS
# Scan shift, unknown control outputs after reset, and the SLVT share.
CHECKS_DIR ?= build/checks
CHECK_MACROS := $(wildcard macros/*.sv)

SCAN_NETLIST ?= build/layout/placed.v
SCAN_CHAINS ?= build/layout/chains.txt
SCAN_WORK ?= $(CHECKS_DIR)/scan

X_NETLISTS ?= build/layout/placed.v build/synth/margam_te.v
X_RESET_CYCLES ?= 16
X_CYCLES ?= 400
X_SIM := poppy sim -nospecify --threads 1 --seed 1 -f {files} --top {top}

VT_DESIGN ?= build/layout/placed.def
VT_MAX ?= 35

.PHONY: own-checks scan-check x-check vt-check

# Every check runs even after one fails.
own-checks:
	@failed=0; \
	for check in scan-check x-check vt-check; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

scan-check:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --macros $(CHECK_MACROS) --work $(SCAN_WORK) --threads 4

x-check:
	@failed=0; \
	for netlist in $(X_NETLISTS); do \
	  echo "$$netlist"; \
	  python3 scripts/x_check.py --netlist $$netlist --macros $(CHECK_MACROS) \
	    --work $(CHECKS_DIR)/x/$$(basename $$netlist .v) --simulate '$(X_SIM)' \
	    --reset-cycles $(X_RESET_CYCLES) --cycles $(X_CYCLES) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

vt-check:
	python3 scripts/vt_share.py $(VT_DESIGN) --max $(VT_MAX)
