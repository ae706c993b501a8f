# =============================================================================
# checks_sim.mk : scan shift and four-state reset simulations
# =============================================================================

CHECKS_SIM  := build/checks_sim
SIM_THREADS := 2

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-bad reset-sim reset-sim-lane reset-sim-bad

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The final netlists once routing has written them, else netlists written
# from the placed databases, which already hold the stitched chains
SCAN_LANE_DB      ?= build/kkr_lane/3_place_dp.odb
SCAN_TOP_DB       ?= build/detmold_kkr/3_place_dp.odb
SCAN_LANE_NETLIST ?= $(firstword $(wildcard build/kkr_lane/6_final.v) $(CHECKS_SIM)/kkr_lane_placed.v)
SCAN_TOP_NETLIST  ?= $(firstword $(wildcard build/detmold_kkr/6_final.v) $(CHECKS_SIM)/detmold_kkr_placed.v)
SCAN_LANE_REPORT  ?= build/kkr_lane/scan_chains.rpt
SCAN_TOP_REPORT   ?= build/detmold_kkr/scan_chains.rpt
SCAN_LANE_SIM     ?= icarus
SCAN_TOP_SIM      ?= verilator

SCAN_SHIFT = scripts/sim/scan_shift.sh --threads $(SIM_THREADS)

# The database is no prerequisite, so that a check never starts the flow.
# Its netlist is written again whenever the database is newer.
define placed_netlist
	@if [ "$(2)" = "$(CHECKS_SIM)/$(notdir $(2))" ] && { [ ! -s $(2) ] || [ $(1) -nt $(2) ]; }; then \
	  mkdir -p $(CHECKS_SIM); \
	  echo "writing $(2) from $(1)"; \
	  NETLIST_DB=$(1) NETLIST_OUT=$(2) openroad -no_init -threads $(SIM_THREADS) -exit \
	    scripts/sim/write_netlist.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; rm -f $(2); }; \
	fi
endef

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane:
	$(call placed_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	$(SCAN_SHIFT) --name lane_$(basename $(notdir $(SCAN_LANE_NETLIST))) --simulator $(SCAN_LANE_SIM) \
	  --lane $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT)

scan-sim-top:
	$(call placed_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	$(call placed_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST))
	$(SCAN_SHIFT) --name top_$(basename $(notdir $(SCAN_TOP_NETLIST))) --simulator $(SCAN_TOP_SIM) \
	  --lane $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) \
	  --top $(SCAN_TOP_NETLIST) --top-report $(SCAN_TOP_REPORT)

# Each spoiled copy of the partition must fail, on the chain that was spoiled.
# The three runs are independent, so make -j2 halves the time.
SCAN_BAD = $(CHECKS_SIM)/scan_bad

.PHONY: scan-bad-netlists scan-sim-bad-link scan-sim-bad-swap scan-sim-bad-enable

scan-sim-bad: scan-sim-bad-link scan-sim-bad-swap scan-sim-bad-enable
	@echo "scan-sim-bad: every spoiled netlist failed the check"

scan-bad-netlists:
	$(call placed_netlist,$(SCAN_LANE_DB),$(SCAN_LANE_NETLIST))
	mkdir -p $(SCAN_BAD)
	scripts/sim/cell_models.sh $(SCAN_BAD)/cells.v icarus
	python3 tests/cases/scan_bad.py --cells $(SCAN_BAD)/cells.v --lane $(SCAN_LANE_NETLIST) --out $(SCAN_BAD)

scan-sim-bad-link: scan-bad-netlists
	! $(SCAN_SHIFT) --name bad_link --simulator $(SCAN_LANE_SIM) --lane $(SCAN_BAD)/bad_link.v > $(SCAN_BAD)/bad_link.log 2>&1
	grep "FAIL  chain 1 trace" $(CHECKS_SIM)/bad_link/scan_shift.rpt
	grep "^chain  1 .* FAIL" $(CHECKS_SIM)/bad_link/scan_shift.rpt

scan-sim-bad-swap: scan-bad-netlists
	! $(SCAN_SHIFT) --name bad_swap --simulator $(SCAN_LANE_SIM) --lane $(SCAN_BAD)/bad_swap.v > $(SCAN_BAD)/bad_swap.log 2>&1
	grep "FAIL  chain 0 trace: ends at scan_out\[2\]" $(CHECKS_SIM)/bad_swap/scan_shift.rpt
	grep "^chain  2 .* FAIL" $(CHECKS_SIM)/bad_swap/scan_shift.rpt

# The chain still traces, so only the simulation sees a scan enable lost
scan-sim-bad-enable: scan-bad-netlists
	! $(SCAN_SHIFT) --name bad_enable --simulator $(SCAN_LANE_SIM) --lane $(SCAN_BAD)/bad_enable.v > $(SCAN_BAD)/bad_enable.log 2>&1
	grep "^trace chains 5, failures 0" $(CHECKS_SIM)/bad_enable/scan_shift.rpt
	grep "^chain  3 .* FAIL" $(CHECKS_SIM)/bad_enable/scan_shift.rpt

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

RESET_SIM     = scripts/sim/reset_sim.sh --threads $(SIM_THREADS)
RESET_BAD_RTL = $(CHECKS_SIM)/reset_bad_rtl/kkr_lane_rx.sv

# Both levels. The top's build takes most of the time, and the partition
# alone takes seconds.
reset-sim:
	$(RESET_SIM) --name reset

reset-sim-lane:
	$(RESET_SIM) --name reset_lane --levels kkr_lane

# The lane write pointer without its reset must fail at both levels
reset-sim-bad:
	tests/cases/reset_bad.sh $(RESET_BAD_RTL)
	! $(RESET_SIM) --name reset_bad --replace $(RESET_BAD_RTL) > $(CHECKS_SIM)/reset_bad.log 2>&1
	grep "^FAIL  kkr_lane minimum: wr_gray unknown" $(CHECKS_SIM)/reset_bad/reset_sim.rpt
	grep "^FAIL  detmold_kkr minimum: reg_rdata unknown" $(CHECKS_SIM)/reset_bad/reset_sim.rpt
	@echo "reset-sim-bad: the spoiled RTL failed the check"
