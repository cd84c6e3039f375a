# PROJECT CHECKS
# The targets that sign-off does not measure. Each script prints one PASS or FAIL line with its figure
# and fails when it cannot run. Inputs default to the latest databases and sign-off's outputs under build/.
CHECKS := check-xcheck check-scan-shift check-flat-timing check-utilization check-port-skew check-bus-plan \
  check-antenna-strict

# Files that stand for minke in place of its RTL, such as the top's and the lane's final netlists.
XCHECK_NETLIST ?=

.PHONY: $(CHECKS) checks
check-xcheck:
	scripts/xcheck $(if $(strip $(XCHECK_NETLIST)),--netlist $(XCHECK_NETLIST))

check-scan-shift:
	scripts/scan_shift

check-flat-timing:
	scripts/flat_timing

check-utilization:
	scripts/utilization

check-port-skew:
	scripts/port_skew

check-bus-plan:
	scripts/bus_plan --spef-dir build/signoff/minke/parasitics

# Sign-off's antenna check counts a diode on any layer of the finished net, so both levels are checked on
# the GDS with the kit's antenna rules, a diode counted only from the layer that joins it.
check-antenna-strict:
	scripts/antenna_strict build/twlane/results/ihp-sg13g2/twlane/base/6_final.gds twlane
	scripts/antenna_strict $(or $(ANTENNA_GDS),build/minke/results/ihp-sg13g2/minke/$(or $(shell cat build/minke/eco_variant 2>/dev/null),base)/6_final_sealed.gds) minke

# Every check runs, and the target fails if any one did.
checks:
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
