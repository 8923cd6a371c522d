# The project's own checks on the final database, for the targets that signoff does not measure
REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR ?= $(REPO_DIR)/build/checks
ODB ?= $(REPO_DIR)/build/flow/results/asap7/pcie_port/base/6_final.odb
SPEF_SLOW ?= $(basename $(ODB))_slow.spef
SPEF_FAST ?= $(basename $(ODB))_fast.spef
CHECK_CORNERS ?= slow fast
CHECK_TARGETS ?= $(REPO_DIR)/scripts/check_targets.mk
DENSITY_SETTINGS ?= $(REPO_DIR)/flow/config.mk

# ESTIMATE=1 times a database that has no SPEF yet on placement parasitics, and says so on every line
# of its reports. The sign-off run leaves it at 0, so that a missing SPEF fails.
ESTIMATE ?= 0

CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4
CHECK_ENV = ODB=$(ODB) TARGETS=$(CHECK_TARGETS) ALLOW_ESTIMATE=$(ESTIMATE) FLOW_HOME=$(FLOW_HOME)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
VERDICTS = grep -E '^(PASS|FAIL|NOTE|INFO) '

.PHONY: checks check-gray check-clocks check-slvt check-density check-scan-hold checks-cases

# Every check runs, and the target fails if any of them failed
checks:
	@status=0; for check in check-gray check-clocks check-slvt check-density check-scan-hold; do \
	  $(CHECK_MAKE) $$check || status=1; done; exit $$status

# One OpenROAD session for each corner. The verdicts go to the terminal, the rest to the log.
define corner_sessions
	@mkdir -p $(CHECK_DIR)
	@status=0; if [ -z "$(strip $(CHECK_CORNERS))" ]; then echo "FAIL $(1): no corner named"; status=1; fi; \
	for corner in $(CHECK_CORNERS); do \
	  spef=$(SPEF_SLOW); if [ $$corner = fast ]; then spef=$(SPEF_FAST); fi; \
	  log=$(CHECK_DIR)/$(1)_$$corner.log; \
	  $(CHECK_ENV) CORNER=$$corner SPEF=$$spef REPORT=$(CHECK_DIR)/$(1)_$$corner.txt \
	    $(CHECK_OPENROAD) $(REPO_DIR)/scripts/$(2) > $$log 2>&1; rc=$$?; \
	  $(VERDICTS) $$log; \
	  if [ $$rc -ne 0 ]; then status=1; grep -q '^FAIL ' $$log || echo "FAIL $(1) $$corner: exit $$rc, see $$log"; fi; \
	done; exit $$status
endef

check-gray:
	$(call corner_sessions,gray,gray_buses.tcl)

check-clocks:
	$(call corner_sessions,clocks,clock_skew.tcl)

# Database checks, without timing
define database_check
	@mkdir -p $(CHECK_DIR)
	@openroad -no_init -no_splash -exit -python $(REPO_DIR)/scripts/$(2) $(ODB) $(3) $(CHECK_DIR)/$(1).txt \
	  > $(CHECK_DIR)/$(1).log 2>&1; rc=$$?; $(VERDICTS) $(CHECK_DIR)/$(1).log; \
	  if [ $$rc -ne 0 ]; then grep -q '^FAIL ' $(CHECK_DIR)/$(1).log || echo "FAIL $(1): exit $$rc, see $(CHECK_DIR)/$(1).log"; fi; \
	  exit $$rc
endef

check-slvt:
	$(call database_check,slvt,cell_share.py,$(CHECK_TARGETS))

check-density:
	$(call database_check,density,slice_density.py,$(DENSITY_SETTINGS))

# The shift constraints drop hold on scan flops' D inputs between domains; this holds the scan cells'
# Liberty functions to what that needs
SCAN_LIBERTY ?= $(foreach vt,R L SL,$(foreach corner,SS TT FF,\
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
check-scan-hold:
	@mkdir -p $(CHECK_DIR)
	@python3 $(REPO_DIR)/scripts/scan_hold_proof.py $(SCAN_LIBERTY) > $(CHECK_DIR)/scan_hold.log 2>&1; rc=$$?; \
	  $(VERDICTS) $(CHECK_DIR)/scan_hold.log; \
	  if [ $$rc -ne 0 ]; then grep -q '^FAIL ' $(CHECK_DIR)/scan_hold.log || echo "FAIL scan hold proof: exit $$rc"; fi; \
	  exit $$rc

# Bad inputs, each of which must make its check fail with the verdict named here. The timing cases
# run at the slow corner only, on copies of its SPEF.
CASES = $(REPO_DIR)/tests/cases/checks
CASE_OUT = $(CHECK_DIR)/cases
define expect_failure
	@mkdir -p $(CASE_OUT)/$(1)
	@$(CHECK_MAKE) $(2) CHECK_DIR=$(CASE_OUT)/$(1) > $(CASE_OUT)/$(1).log 2>&1; rc=$$?; \
	  $(VERDICTS) $(CASE_OUT)/$(1).log | sed 's/^/  /'; \
	  if [ $$rc -ne 0 ] && grep -qE '^FAIL $(3)' $(CASE_OUT)/$(1).log; then echo "case $(1): failed as it must"; \
	  else echo "case $(1): the check did not fail with '$(3)'"; exit 1; fi
endef

.PHONY: checks-case-missing-spef checks-case-gray-bit checks-case-gray-count checks-case-clock-leaf \
        checks-case-slvt checks-case-density checks-case-scan-hold
checks-cases: checks-case-missing-spef checks-case-gray-bit checks-case-gray-count checks-case-clock-leaf \
              checks-case-slvt checks-case-density checks-case-scan-hold

checks-case-missing-spef:
	$(call expect_failure,missing_spef,check-gray CHECK_CORNERS=slow ESTIMATE=0 SPEF_SLOW=$(CASE_OUT)/none.spef,slow: SPEF)

checks-case-gray-bit:
	@mkdir -p $(CASE_OUT)
	python3 $(CASES)/load_net.py gray_bit $(SPEF_SLOW) $(CASE_OUT)/gray_bit.spef
	$(call expect_failure,gray_bit,check-gray CHECK_CORNERS=slow SPEF_SLOW=$(CASE_OUT)/gray_bit.spef,gray slow: worst bit-to-bit skew)

checks-case-gray-count:
	$(call expect_failure,gray_count,check-gray CHECK_CORNERS=slow CHECK_TARGETS=$(CASES)/gray_buses_17.mk,gray slow: 18 buses)

checks-case-clock-leaf:
	@mkdir -p $(CASE_OUT)
	python3 $(CASES)/load_net.py clock_leaf $(SPEF_SLOW) $(CASE_OUT)/clock_leaf.spef
	$(call expect_failure,clock_leaf,check-clocks CHECK_CORNERS=slow SPEF_SLOW=$(CASE_OUT)/clock_leaf.spef,clock slow rx_clk5: skew)

checks-case-slvt:
	@mkdir -p $(CASE_OUT)
	openroad -no_init -no_splash -exit -python $(CASES)/all_slvt.py $(ODB) $(CASE_OUT)/all_slvt.odb > $(CASE_OUT)/all_slvt.log 2>&1
	$(call expect_failure,slvt,check-slvt ODB=$(CASE_OUT)/all_slvt.odb,SLVT share: [0-9.]+%)

checks-case-density:
	$(call expect_failure,density,check-density DENSITY_SETTINGS=$(CASES)/lane_density_30.mk,slice [0-7]: density)

checks-case-scan-hold:
	$(call expect_failure,scan_hold,check-scan-hold SCAN_LIBERTY=$(CASES)/scan_cell_d_leaks.lib,scan hold proof: SDFHx1_D_LEAKS)
