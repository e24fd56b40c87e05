# Checks beyond the sign-off command

include tools/checks.mk

# Grade whose constraints and clock the checks take, 850MHZ or 1GHZ, each with a folder of its own
CHECK_GRADE ?= 850MHZ
CHECK_GRADE_VARS = $(GRADE_$(CHECK_GRADE))
CHECK_GRADE_SUFFIX_850MHZ :=
CHECK_GRADE_SUFFIX_1GHZ := _1ghz
CHECK_GRADE_SUFFIX = $(CHECK_GRADE_SUFFIX_$(CHECK_GRADE))
CHECK_PERIOD_PS = $(patsubst CLK_PERIOD_PS=%,%,$(filter CLK_PERIOD_PS=%,$(CHECK_GRADE_VARS)))

CHECKS = $(BUILD)/checks$(CHECK_GRADE_SUFFIX)
CHECK_CASES := tests/cases

# Limits of the specification
SLVT_LIMIT := 25
LATENCY_LIMITS ?= clk 600 reg_clk 700
SRAM_SLACK_LIMIT := 60
CHAIN_LIMIT := 1000

# Design that the checks read, the whole top unless a partition is named
CHECK_TOP ?= dsc_top
CHECK_LEVELS ?= dsc_top dsc_fetch dsc_enc
CHECK_SDC ?= constraints/$(CHECK_TOP).sdc
CHAINS_dsc_top := 32
CHAINS_dsc_fetch := 4
CHAINS_dsc_enc := 6

# Layout stage, placed until the levels are routed and final after
CHECK_STAGE ?= placed

# Sources of the four-state run, and the design description whose bench period the gate-hold runs take
CHECK_DESIGN_JSON_850MHZ := design.json
CHECK_DESIGN_JSON_1GHZ := designs/dsc_top_1ghz.json
CHECK_DESIGN_JSON ?= $(CHECK_DESIGN_JSON_$(CHECK_GRADE))

# Build folder of each level, for its database, netlist and parasitics
CHECK_BUILD_dsc_top ?= $(BUILD)/dsc_top
CHECK_BUILD_dsc_fetch ?= $(BUILD)/dsc_fetch
CHECK_BUILD_dsc_enc ?= $(BUILD)/dsc_enc

# Routed levels are timed on sign-off's extraction, which the Makefile's hand-off rule writes.
# The layout tool's own gives about 9% more wire capacitance, pessimistic for setup and possibly optimistic for hold.
CHECK_SIGNOFF_SPEFS = $(if $(filter final,$(CHECK_STAGE)),$(if $(CHECK_FOLDER),,$(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD_$(level))/handoff.spef)))

# The Makefile sets BUILD after it reads this file, so the checks' prerequisites expand again when make needs them
.SECONDEXPANSION:

# A build folder outside the Makefile's hand-off rule must bring sign-off's extraction with it
%/handoff.spef:
	@echo "checks: FAIL, $@ is missing and no rule makes it"; exit 1

# Netlists and parasitics, written from each level's database unless CHECK_FOLDER holds LEVEL.v and LEVEL.spef
CHECK_FOLDER ?=
CHECK_DESIGN = $(if $(CHECK_FOLDER),$(CHECK_FOLDER),$(CHECKS)/$(CHECK_STAGE))
CHECK_MODES := func mbist shift capture
CHECK_CORNERS := slow fast

# Longest run of one layout session, in seconds
CHECK_TIMEOUT ?= 1800

# Run-time copies of the kit's cell models stay outside the project
CELL_MODELS ?= /tmp/moldavite_cell_models

CHECK_NAMES := unknown-outputs slvt-share insertion-delay sram-slack flat-timing scan-chains gate-hold

.PHONY: checks checks-selftest $(foreach c,$(CHECK_NAMES),check-$(c) check-$(c)-selftest)

# Run every check, or every self-test, and list the failures at the end
checks checks-selftest:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  target=check-$$name$(if $(filter checks-selftest,$@),-selftest); \
	  echo "==> $$target"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "==> $@ failed:$$failed"; exit 1; fi; \
	echo "==> $@ passed"

# Write each level's netlist, and its parasitics or sign-off's at the final stage: $(call write_design,CHECK)
define write_design
	@mkdir -p $(CHECK_DESIGN)
	@if [ -n "$(CHECK_FOLDER)" ]; then echo "$(1): netlists and parasitics as given in $(CHECK_FOLDER)"; exit 0; fi; \
	for entry in $(foreach level,$(CHECK_LEVELS),$(level):$(CHECK_BUILD_$(level))); do \
	  level=$${entry%%:*}; build_dir=$${entry#*:}; \
	  rm -f $(CHECK_DESIGN)/$$level.v $(CHECK_DESIGN)/$$level.spef $(CHECK_DESIGN)/$$level.source; \
	  timeout $(CHECK_TIMEOUT) env LEVEL=$$level BUILD_DIR=$$build_dir OUT_DIR=$(CHECK_DESIGN) STAGE=$(CHECK_STAGE) \
	    $(if $(filter final,$(CHECK_STAGE)),SIGNOFF_SPEF=$$build_dir/handoff.spef) \
	    THREADS=$(THREADS) $(PNR_RUN) scripts/level_parasitics.tcl > $(CHECK_DESIGN)/$$level.log 2>&1 \
	    || { grep -h 'parasitics:' $(CHECK_DESIGN)/$$level.log; \
	         echo "$(1): FAIL, no netlist or parasitics of $$level, log in $(CHECK_DESIGN)/$$level.log"; exit 1; }; \
	  grep -h '^parasitics: $(CHECK_DESIGN)' $(CHECK_DESIGN)/$$level.log; \
	done
endef

# Run one timing script on a flat design: $(call flat_run,SCRIPT,TOP,LEVELS,FOLDER,SDC,MODE,CORNER,REPORT)
flat_run = timeout $(CHECK_TIMEOUT) env $(CHECK_GRADE_VARS) TOP=$(2) LEVELS="$(3)" DESIGN_DIR=$(4) SDC_FILE=$(5) SIGNOFF_MODE=$(6) CORNER=$(7) REPORT=$(8) \
  THREADS=$(THREADS) LATENCY_LIMITS="$(LATENCY_LIMITS)" SRAM_SLACK_LIMIT=$(SRAM_SLACK_LIMIT) \
  $(if $(WITHOUT_PARASITICS),WITHOUT_PARASITICS="$(WITHOUT_PARASITICS)") \
  $(PNR_RUN) scripts/$(1).tcl > $(8).log 2>&1

# Show a run's own lines and insist on its verdict: $(call verdict,CHECK,REPORT)
verdict = status=$$?; grep -E '^(flat design|$(1)):' $(2).log; \
  if [ $$status -ne 0 ]; then grep -q '^$(1): FAIL' $(2).log || echo "$(1): FAIL, the run stopped, log in $(2).log"; exit 1; fi; \
  grep -q '^$(1): PASS' $(2).log || { echo "$(1): FAIL, no verdict, log in $(2).log"; exit 1; }

# Pass a self-test only where the check failed, and for the reason planted: $(call expect_failure,CHECK,OUTPUT,PATTERN)
# The recipe sets status from the check's own exit just before.
expect_failure = cat $(2); \
  if [ $$status -eq 0 ]; then echo "==> $(1) passed a bad input"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { echo "==> $(1) failed, but not for the planted fault"; exit 1; }; \
  echo "==> $(1) failed the bad input, as it should"

# Known outputs after reset
# The RTL instantiates the kit's clock gate, whose model comes with the kit's sequential cells.
RTL_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-unknown-outputs:
	@mkdir -p $(CHECKS)
	@python3 scripts/unknown_outputs.py --design $(CHECK_DESIGN_JSON) --cells $(RTL_CELL_MODELS) --list $(CHECKS)/unknown_outputs.f \
	  --log $(CHECKS)/unknown_outputs.log -- $(call SIM_CHECK,unknown_outputs_tb,$(CHECKS)/unknown_outputs.f)

check-unknown-outputs-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> unknown outputs on a top whose interrupt flop has no reset"
	@python3 scripts/unknown_outputs.py --rtl $(CHECK_CASES)/unknown_irq_top.sv \
	  --list $(CHECKS)/unknown_irq.f --log $(CHECKS)/unknown_irq.log \
	  -- $(call SIM_CHECK,unknown_outputs_tb,$(CHECKS)/unknown_irq.f) > $(CHECKS)/unknown_irq.out 2>&1; status=$$?; \
	  $(call expect_failure,unknown outputs,$(CHECKS)/unknown_irq.out,unknown outputs: irq unknown)

# SLVT share of the cells
SLVT_INPUTS ?= $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD_$(level))/$(CHECK_STAGE).def)

check-slvt-share:
	@python3 scripts/slvt_share.py --top $(CHECK_TOP) --limit $(SLVT_LIMIT) $(SLVT_INPUTS)

check-slvt-share-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> SLVT share of a netlist with half its cells SLVT"
	@python3 scripts/slvt_share.py --top heavy_top --limit $(SLVT_LIMIT) $(CHECK_CASES)/slvt_heavy.v > $(CHECKS)/slvt_heavy.out 2>&1; status=$$?; \
	  $(call expect_failure,slvt share,$(CHECKS)/slvt_heavy.out,slvt share: FAIL.*50.00%)

# Insertion delay to every register and SRAM clock pin at the slow corner
check-insertion-delay: $$(CHECK_SIGNOFF_SPEFS)
	$(call write_design,insertion delay)
	@$(call flat_run,insertion_delay,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$(CHECK_SDC),func,slow,$(CHECKS)/insertion_delay.txt); \
	  $(call verdict,insertion delay,$(CHECKS)/insertion_delay.txt)

check-insertion-delay-selftest: LATENCY_LIMITS = clk 600
check-insertion-delay-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> insertion delay of a two-level design whose partition clock leaf is late"
	@$(call flat_run,insertion_delay,tiny_top,tiny_top tiny_part,$(CHECK_CASES)/late_clock,$(CHECK_CASES)/late_clock/tiny.sdc,func,slow,$(CHECKS)/late_clock_insertion.txt); status=$$?; \
	  grep -E '^(flat design|insertion delay):' $(CHECKS)/late_clock_insertion.txt.log > $(CHECKS)/late_clock_insertion.out; \
	  $(call expect_failure,insertion delay,$(CHECKS)/late_clock_insertion.out,MISSED clk on 3 pins)

# Setup slack of the SRAM paths at the slow corner
check-sram-slack: $$(CHECK_SIGNOFF_SPEFS)
	$(call write_design,sram slack)
	@$(call flat_run,sram_slack,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$(CHECK_SDC),func,slow,$(CHECKS)/sram_slack.txt); \
	  $(call verdict,sram slack,$(CHECKS)/sram_slack.txt)

check-sram-slack-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> SRAM slack of a report with one path at 59 ps"
	@env SRAM_SLACK_LIMIT=$(SRAM_SLACK_LIMIT) REPORT_IN=$(CHECK_CASES)/sram_slack_59ps.rpt \
	  tclsh scripts/sram_slack.tcl > $(CHECKS)/sram_slack_59ps.out 2>&1; status=$$?; \
	  $(call expect_failure,sram slack,$(CHECKS)/sram_slack_59ps.out,MISSED.*worst 59.0 ps)

# Port budgets of the routed top as chip integration receives them
# On the flat design the helper would also average over the partitions' registers and SRAMs. Many registers lie
# within 0.01 ps of that mean, and a near tie can pick one whose clock path shares 30 ps less with the top's
# flops. At the final stage the top's constraints are therefore resolved on the top level alone by the hand-off
# script, and the flat run reads them without the helper. Before routing there is no hand-off to match.
FLAT_SDC_DIR = $(CHECKS)/flat_constraints
FLAT_RESOLVED = $(if $(filter final,$(CHECK_STAGE)),$(if $(CHECK_FOLDER),,yes))

# Resolve the top's constraints of one mode and corner: $(call resolve_sdc,MODE,CORNER,SDC)
resolve_sdc = { rm -f $(3); mkdir -p $(FLAT_SDC_DIR); \
  timeout $(CHECK_TIMEOUT) env $(CHECK_GRADE_VARS) LEVEL=$(CHECK_TOP) BUILD_DIR=$(CHECK_BUILD_$(CHECK_TOP)) THREADS=$(THREADS) SDC_FILE=$(CHECK_SDC) \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) SIGNOFF_MODE=$(1) CORNER=$(2) HANDOFF_SDC=$(3) \
  $(OPEN_TIMER) flow/common/run_handoff_sdc.tcl > $(3).log 2>&1 && test -s $(3); }

# Flat timing in every mode at both corners
check-flat-timing: $$(CHECK_SIGNOFF_SPEFS)
	$(call write_design,flat timing)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    report=$(CHECKS)/flat_timing_$${mode}_$${corner}.txt; \
	    sdc=$(CHECK_SDC); \
	    if [ -n "$(FLAT_RESOLVED)" ]; then \
	      sdc=$(FLAT_SDC_DIR)/$(CHECK_TOP)_$${mode}_$${corner}.sdc; \
	      if ! $(call resolve_sdc,$$mode,$$corner,$$sdc); then \
	        echo "flat timing: FAIL $$mode $$corner, no constraints resolved on $(CHECK_BUILD_$(CHECK_TOP)), log in $$sdc.log"; \
	        failed=$$((failed + 1)); continue; \
	      fi; \
	    fi; \
	    $(call flat_run,flat_timing,$(CHECK_TOP),$(CHECK_LEVELS),$(CHECK_DESIGN),$$sdc,$$mode,$$corner,$$report); \
	    status=$$?; \
	    grep -E '^flat timing: ((PASS|FAIL) |.* (setup|hold) in |.* budgets from |.* without a rising clock edge)' $$report.log || echo "flat timing: FAIL $$mode $$corner, the run stopped, log in $$report.log"; \
	    if [ $$status -ne 0 ] || ! grep -q '^flat timing: PASS' $$report.log; then failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	runs=$$(( $(words $(CHECK_MODES)) * $(words $(CHECK_CORNERS)) )); \
	if [ $$failed -gt 0 ]; then echo "flat timing: FAIL, $$failed of $$runs mode and corner runs"; exit 1; fi; \
	echo "flat timing: PASS, $$runs mode and corner runs"

check-flat-timing-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> flat timing of a two-level design whose partition clock leaf is late"
	@$(call flat_run,flat_timing,tiny_top,tiny_top tiny_part,$(CHECK_CASES)/late_clock,$(CHECK_CASES)/late_clock/tiny.sdc,func,fast,$(CHECKS)/late_clock_timing.txt); status=$$?; \
	  grep -E '^(flat design|flat timing):' $(CHECKS)/late_clock_timing.txt.log > $(CHECKS)/late_clock_timing.out; \
	  $(call expect_failure,flat timing,$(CHECKS)/late_clock_timing.out,flat timing: FAIL func fast .* hold -)

# Scan shift through every chain
check-scan-chains: $$(CHECK_SIGNOFF_SPEFS)
	$(call write_design,scan chains)
	@python3 scripts/scan_chains.py --top $(CHECK_TOP) --chains $(CHAINS_$(CHECK_TOP)) --limit $(CHAIN_LIMIT) \
	  --work $(CHECKS)/scan_$(CHECK_TOP) --models $(CELL_MODELS) \
	  --netlists $(foreach level,$(CHECK_LEVELS),$(CHECK_DESIGN)/$(level).v) \
	  -- $(call SIM_NETLIST_CHECK,scan_chains_tb,$(CHECKS)/scan_$(CHECK_TOP)/scan_files.f)

check-scan-chains-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> scan shift through two chains, the second with a broken link"
	@python3 scripts/scan_chains.py --top chain_case --chains 2 --limit $(CHAIN_LIMIT) \
	  --work $(CHECKS)/scan_broken --models $(CELL_MODELS) --netlists $(CHECK_CASES)/broken_chain.v \
	  -- $(call SIM_NETLIST_CHECK,scan_chains_tb,$(CHECKS)/scan_broken/scan_files.f) > $(CHECKS)/scan_broken.out 2>&1; status=$$?; \
	  $(call expect_failure,scan chains,$(CHECKS)/scan_broken.out,chain 1 broken)

# Memory BIST on the routed netlists of the whole top, apart from CHECK_NAMES since the
# placed stage has no routed netlist
BIST_LEVEL = $(if $(CHECK_FOLDER),$(CHECK_FOLDER)/$(1).v,$(CHECK_BUILD_$(1))/final.v)
BIST_NETLISTS = $(foreach level,dsc_top dsc_fetch dsc_enc,$(call BIST_LEVEL,$(level)))
BIST_WORK = $(CHECKS)/bist_netlist

# One failing SRAM of each kind as SRAM:ADDRESS:BIT:VALUE:FIRST_READ. The packet buffer
# fails on the last read of the whole run, so its compare must land before done.
BIST_FAULTS := 13:200:100:1:1 1:3:77:0:1 18:255:42:1:5

.PHONY: check-bist-netlist check-bist-netlist-selftest

check-bist-netlist:
	@python3 scripts/bist_netlist.py --work $(BIST_WORK) --models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT) \
	  --period-ps $(CHECK_PERIOD_PS) --faults $(BIST_FAULTS) --netlists $(BIST_NETLISTS) \
	  -- $(call SIM_NETLIST_CHECK,bist_netlist_tb,$(BIST_WORK)/bist_files.f)

# Both self-tests run on copies of the routed netlists with encoder SRAMs renamed
check-bist-netlist-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> memory BIST on netlists whose encoder line A SRAM has a name outside the numbering"
	@python3 scripts/bist_netlist_rename.py $(call BIST_LEVEL,dsc_enc) $(BIST_WORK)_unnamed/dsc_enc.v \
	  u_line_a.u_ram=u_line_c.u_ram > $(CHECKS)/bist_unnamed.out 2>&1 && \
	python3 scripts/bist_netlist.py --work $(BIST_WORK)_unnamed --models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT) \
	  --faults $(word 1,$(BIST_FAULTS)) --netlists $(call BIST_LEVEL,dsc_top) $(call BIST_LEVEL,dsc_fetch) \
	  $(BIST_WORK)_unnamed/dsc_enc.v -- $(call SIM_NETLIST_CHECK,bist_netlist_tb,$(BIST_WORK)_unnamed/bist_files.f) \
	  >> $(CHECKS)/bist_unnamed.out 2>&1; status=$$?; \
	  $(call expect_failure,bist netlist,$(CHECKS)/bist_unnamed.out,u_line_c.u_ram \(fakeram_256x64\) has no number)
	@echo "==> memory BIST on netlists whose encoder rate A and rate B SRAMs trade names"
	@python3 scripts/bist_netlist_rename.py $(call BIST_LEVEL,dsc_enc) $(BIST_WORK)_swapped/dsc_enc.v \
	  u_rate_a.u_ram=g_slice_b.u_rate_b.u_ram g_slice_b.u_rate_b.u_ram=u_rate_a.u_ram > $(CHECKS)/bist_swapped.out 2>&1 && \
	python3 scripts/bist_netlist.py --work $(BIST_WORK)_swapped --models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT) \
	  --no-clean-pass --faults $(word 1,$(BIST_FAULTS)) --netlists $(call BIST_LEVEL,dsc_top) $(call BIST_LEVEL,dsc_fetch) \
	  $(BIST_WORK)_swapped/dsc_enc.v -- $(call SIM_NETLIST_CHECK,bist_netlist_tb,$(BIST_WORK)_swapped/bist_files.f) \
	  >> $(CHECKS)/bist_swapped.out 2>&1; status=$$?; \
	  $(call expect_failure,bist netlist,$(CHECKS)/bist_swapped.out,mbist_fail 01000.*failing SRAMs 12.*expected 02000)

# Clock gates that hold every flop and SRAM behind them, on the synthesized levels in four of the bench's runs
# Levels in GATE_HOLD_PLAIN_LEVELS run as netlists without gates to check, and the others as RTL. Apart from
# CHECK_NAMES, since it reads the synthesized netlists at every stage.
GATE_HOLD_LEVELS ?= dsc_top dsc_fetch dsc_enc
GATE_HOLD_PLAIN_LEVELS ?=
GATE_HOLD_NETLIST = $(if $(CHECK_FOLDER),$(CHECK_FOLDER)/$(1).v,$(CHECK_BUILD_$(1))/synth.v)
GATE_HOLD_RUNS := +test=workload +test=core_resets+reset_stalled+start_at_release +test=bist+bist_each+start_in_bist \
  +test=registers+status_poll
GATE_HOLD_TIMEOUT ?= 900
GATE_HOLD_WORK = $(CHECKS)/gate_hold

# Flop of the self-test, one that toggles in every cycle out of reset
GATE_HOLD_PLANT_LEVEL := dsc_enc
GATE_HOLD_PLANT_FLOP := u_input.slot
GATE_HOLD_PLANTED = $(GATE_HOLD_WORK)_planted

.PHONY: check-gate-hold check-gate-hold-selftest

check-gate-hold:
	@python3 scripts/gate_hold.py --design $(CHECK_DESIGN_JSON) --work $(GATE_HOLD_WORK) --models $(CELL_MODELS) \
	  --timeout $(GATE_HOLD_TIMEOUT) --runs $(GATE_HOLD_RUNS) \
	  --netlists $(foreach level,$(GATE_HOLD_LEVELS),$(call GATE_HOLD_NETLIST,$(level))) \
	  --plain $(foreach level,$(GATE_HOLD_PLAIN_LEVELS),$(call GATE_HOLD_NETLIST,$(level))) \
	  -- $(call SIM_NETLIST_BENCH,dsc_tb,$(GATE_HOLD_WORK)/gate_hold_files.f)

check-gate-hold-selftest:
	@mkdir -p $(CHECKS)
	@echo "==> gate hold on netlists whose $(GATE_HOLD_PLANT_LEVEL) has $(GATE_HOLD_PLANT_FLOP) moved behind its largest clock gate"
	@python3 scripts/gate_hold_plant.py --flop $(GATE_HOLD_PLANT_FLOP) $(call GATE_HOLD_NETLIST,$(GATE_HOLD_PLANT_LEVEL)) \
	  $(GATE_HOLD_PLANTED)/$(GATE_HOLD_PLANT_LEVEL).v > $(CHECKS)/gate_hold_planted.out 2>&1 && \
	python3 scripts/gate_hold.py --design $(CHECK_DESIGN_JSON) --work $(GATE_HOLD_PLANTED) --models $(CELL_MODELS) \
	  --timeout $(GATE_HOLD_TIMEOUT) --runs +test=workload \
	  --netlists $(foreach level,$(filter-out $(GATE_HOLD_PLANT_LEVEL),$(GATE_HOLD_LEVELS)),$(call GATE_HOLD_NETLIST,$(level))) \
	  $(GATE_HOLD_PLANTED)/$(GATE_HOLD_PLANT_LEVEL).v \
	  --plain $(foreach level,$(GATE_HOLD_PLAIN_LEVELS),$(call GATE_HOLD_NETLIST,$(level))) \
	  -- $(call SIM_NETLIST_BENCH,dsc_tb,$(GATE_HOLD_PLANTED)/gate_hold_files.f) >> $(CHECKS)/gate_hold_planted.out 2>&1; status=$$?; \
	  $(call expect_failure,gate hold,$(CHECKS)/gate_hold_planted.out,lost .* most: .*flop $(GATE_HOLD_PLANT_FLOP)\b)

# Register-to-register slack of each routed level against sign-off's own run of it
# The top is timed on the partitions' views, as sign-off runs it with partitions=views.
REG_SLACK = $(BUILD)/reg_slack$(CHECK_GRADE_SUFFIX)
REG_SLACK_LEVELS := dsc_enc dsc_fetch dsc_top
REG_SLACK_CORNERS := slow fast typical
REG_SLACK_SIGNOFF ?= $(BUILD)/signoff
REG_SLACK_LIMIT ?= 5
REG_SLACK_RUNS ?= $(if $(CHECK_GRADE_SUFFIX),$(foreach level,$(REG_SLACK_LEVELS),$(level)=$(level)$(CHECK_GRADE_SUFFIX)))
REG_SLACK_REPORTS = $(foreach level,$(REG_SLACK_LEVELS),$(foreach mode,$(CHECK_MODES),$(REG_SLACK)/$(level)_$(mode).tsv))

# Only routed levels have sign-off's slacks, so the comparison joins the checks at the final stage
CHECK_NAMES += $(if $(filter final,$(CHECK_STAGE)),reg-slack-compare)

.PHONY: reg-slack-compare check-reg-slack-compare check-reg-slack-compare-selftest

# Time the corners together in one session, as the flow's final timing does
reg-slack-compare:
	@mkdir -p $(REG_SLACK)
	@for entry in $(foreach level,$(REG_SLACK_LEVELS),$(level):$(CHECK_BUILD_$(level)):$(SDC_$(level))); do \
	  IFS=: read level build_dir sdc <<< "$$entry"; \
	  for mode in $(CHECK_MODES); do \
	    report=$(REG_SLACK)/$${level}_$$mode.tsv; \
	    rm -f $$report $$report.paths; \
	    timeout $(CHECK_TIMEOUT) env $(CHECK_GRADE_VARS) LEVEL=$$level BUILD_DIR=$$build_dir THREADS=$(THREADS) SDC_FILE=$$sdc \
	      SDC_HELPER_DIR=$(SDC_HELPER_DIR) SIGNOFF_MODE=$$mode CORNERS="$(REG_SLACK_CORNERS)" REPORT=$$report \
	      $(PNR_RUN) scripts/reg_slack_compare.tcl > $$report.log 2>&1 \
	      || { grep -h '^reg slack:' $$report.log; echo "reg slack compare: FAIL, the run of $$level in $$mode stopped, log in $$report.log"; exit 1; }; \
	    grep -h '^reg slack:' $$report.log; \
	  done; \
	done
	@python3 scripts/reg_slack_compare.py --signoff $(REG_SLACK_SIGNOFF) --limit $(REG_SLACK_LIMIT) \
	  $(foreach run,$(REG_SLACK_RUNS),--run $(run)) $(REG_SLACK_REPORTS)

check-reg-slack-compare: reg-slack-compare

check-reg-slack-compare-selftest: REG_SLACK_CASE = $(REG_SLACK)/selftest
check-reg-slack-compare-selftest:
	@rm -rf $(REG_SLACK_CASE)
	@mkdir -p $(REG_SLACK_CASE)/case/timing/func/SS
	@echo "==> register slack of a level whose sign-off setup slack is 10 ps below the flow's"
	@printf '%b\n' 'level\tmode\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint' \
	  'case\tfunc\tslow\tsetup\t100.000\tfirst/QN\tsecond/D' 'case\tfunc\tslow\thold\t20.000\tfirst/QN\tsecond/D' \
	  > $(REG_SLACK_CASE)/case_func.tsv
	@printf '%b\n' 'slack\tmax\tsetup\t0\t0.090\tsecond/D\tfirst/QN' 'worst\tmax\t0.090' \
	  'slack\tmin\thold\t0\t0.020\tsecond/D\tfirst/QN' 'worst\tmin\t0.020' 'register\tfirst/CLK' 'register\tsecond/CLK' \
	  > $(REG_SLACK_CASE)/case/timing/func/SS/sta.tsv
	@python3 scripts/reg_slack_compare.py --signoff $(REG_SLACK_CASE) --limit 5 \
	  $(REG_SLACK_CASE)/case_func.tsv > $(REG_SLACK_CASE)/case.out 2>&1; status=$$?; \
	  $(call expect_failure,reg slack compare,$(REG_SLACK_CASE)/case.out,1 of 2 figures differ by more than 5 ps.*case func SS setup)

# Timing-annotated runs on the routed netlists of every level: the chain shift at 100 MHz, and the BIST passes at
# each grade's core clock, at SS with the late delays and at FF with the early ones. The SRAMs' clock-to-output
# delay takes sign-off's derate of the constraints' on-chip variation section, late at SS and early at FF.
ANNOTATED = $(BUILD)/annotated
ANNOTATED_CORNERS := slow fast
ANNOTATED_TRIPLET_slow := max
ANNOTATED_TRIPLET_fast := min
ANNOTATED_SRAM_DERATE_slow := 1.10
ANNOTATED_SRAM_DERATE_fast := 0.90
ANNOTATED_LEVELS := dsc_top dsc_fetch dsc_enc
ANNOTATED_NETLISTS = $(foreach level,$(ANNOTATED_LEVELS),$(CHECK_BUILD_$(level))/final.v)
ANNOTATED_SDFS = $(foreach level,$(ANNOTATED_LEVELS),$(CHECK_BUILD_$(level))/$(level)_$(1).sdf)
ANNOTATED_PERIOD = $(patsubst CLK_PERIOD_PS=%,%,$(filter CLK_PERIOD_PS=%,$(GRADE_$(1))))

# Runs of annotated-runs, which make signoff and signoff-1ghz narrow to their grade
ANNOTATED_GRADES ?= 850MHZ 1GHZ
ANNOTATED_CHAINS ?= yes
ANNOTATED_RUNS = $(if $(ANNOTATED_CHAINS),$(foreach c,$(ANNOTATED_CORNERS),chains-$(c))) \
  $(foreach g,$(ANNOTATED_GRADES),$(foreach c,$(ANNOTATED_CORNERS),bist-$(c)-$(call ANNOTATED_PERIOD,$(g))))

# Chain shift through every chain of a level with delays: $(call annotated_chains,TOP,CHAINS,CORNER,WORK,LEVEL=SDF...)
annotated_chains = python3 scripts/scan_chains.py --top $(1) --chains $(2) --limit $(CHAIN_LIMIT) --work $(4) --models $(CELL_MODELS) \
  --timeout $(CHECK_TIMEOUT) --netlists $(if $(filter dsc_top,$(1)),$(ANNOTATED_NETLISTS),$(CHECK_BUILD_$(1))/final.v) \
  --sdf $(5) --triplet $(ANNOTATED_TRIPLET_$(3)) --sram-derate $(ANNOTATED_SRAM_DERATE_$(3)) --checks $(4)/violations.tsv \
  -- $(call SIM_NETLIST_SDF,scan_chains_tb,$(4)/scan_files.f,$(4)/sdf_scopes.txt,$(ANNOTATED_TRIPLET_$(3)),$(4)/violations.tsv)

# BIST passes on the whole top with delays: $(call annotated_bist,CORNER,PERIOD,WORK,FAULTS,LEVEL=SDF...)
annotated_bist = python3 scripts/bist_netlist.py --work $(3) --models $(CELL_MODELS) --timeout $(CHECK_TIMEOUT) --period-ps $(2) \
  $(if $(4),--faults $(4)) --netlists $(ANNOTATED_NETLISTS) --sdf $(5) --triplet $(ANNOTATED_TRIPLET_$(1)) \
  --sram-derate $(ANNOTATED_SRAM_DERATE_$(1)) --checks $(3)/violations.tsv \
  -- $(call SIM_NETLIST_SDF,bist_netlist_tb,$(3)/bist_files.f,$(3)/sdf_scopes.txt,$(ANNOTATED_TRIPLET_$(1)),$(3)/violations.tsv)

# Each level with its file at a corner, as LEVEL=SDF
annotated_levels = $(join $(addsuffix =,$(ANNOTATED_LEVELS)),$(call ANNOTATED_SDFS,$(1)))

define annotated_rules
.PHONY: annotated-chains-$(1)

annotated-chains-$(1): $$$$(call ANNOTATED_SDFS,$(1))
	@$$(call annotated_chains,dsc_top,$(CHAINS_dsc_top),$(1),$$(ANNOTATED)/chains_$(1),$$(call annotated_levels,$(1)))

annotated-bist-$(1)-%: $$$$(call ANNOTATED_SDFS,$(1))
	@$$(call annotated_bist,$(1),$$*,$$(ANNOTATED)/bist_$(1)_$$*,$(BIST_FAULTS),$$(call annotated_levels,$(1)))
endef

$(foreach c,$(ANNOTATED_CORNERS),$(eval $(call annotated_rules,$(c))))

.PHONY: annotated-runs annotated-runs-selftest

# Run each annotated run with its time, and list the failures at the end
annotated-runs:
	@failed=""; passed=0; \
	for run in $(ANNOTATED_RUNS); do \
	  echo "==> annotated-$$run"; begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) annotated-$$run; then passed=$$((passed + 1)); \
	  else failed="$$failed annotated-$$run"; fi; \
	  echo "==> annotated-$$run: $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "annotated runs: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	if [ -n "$$failed" ]; then echo "==> annotated-runs failed:$$failed"; exit 1; fi

# Each kind of run must fail on delays that break it. The encoder's chains run at FF twice: with one link's second
# flop clocked 300 ps late, so that it takes its neighbour's next bit, and with that flop's hold limit on its scan
# input raised to 500 ps, which only the cells' checks can see. The top's BIST pass without a fault runs at SS with
# 3 ns more on one read data wire of packet buffer 0 (SRAM 18), past the 1,176 ps clock.
ANNOTATED_SELFTEST = $(ANNOTATED)/selftest
ANNOTATED_PLANT_SRAM := u_packet_buf0

# Plant one fault in a copy of an SDF file and run a self-test case on it:
# $(call annotated_case,NAME,SDF,PLANT,RUN,CHECK,PATTERN)
annotated_case = python3 scripts/sdf_plant.py --sdf $(2) --out $(ANNOTATED_SELFTEST)/$(1).sdf $(3) > $(ANNOTATED_SELFTEST)/$(1).out 2>&1 && \
  $(4) >> $(ANNOTATED_SELFTEST)/$(1).out 2>&1; status=$$?; \
  $(call expect_failure,$(5),$(ANNOTATED_SELFTEST)/$(1).out,$(6))

annotated-runs-selftest: $$(call ANNOTATED_SDFS,slow) $$(call ANNOTATED_SDFS,fast)
	@mkdir -p $(ANNOTATED_SELFTEST)
	@echo "==> encoder chains at FF with one link's second flop clocked 300 ps late"
	@$(call annotated_case,late_link,$(CHECK_BUILD_dsc_enc)/dsc_enc_fast.sdf,--add-ps 300 --chain-link $(CHECK_BUILD_dsc_enc)/final.v,\
	  $(call annotated_chains,dsc_enc,$(CHAINS_dsc_enc),fast,$(ANNOTATED_SELFTEST)/late_link,dsc_enc=$(ANNOTATED_SELFTEST)/late_link.sdf),annotated chains,chains hold [0-9]+ flops of the netlist|chain [0-9]+ read back)
	@echo "==> encoder chains at FF with one link's second flop given a 500 ps hold limit on its scan input"
	@$(call annotated_case,long_hold,$(CHECK_BUILD_dsc_enc)/dsc_enc_fast.sdf,--hold-ps 500 --chain-link $(CHECK_BUILD_dsc_enc)/final.v,\
	  $(call annotated_chains,dsc_enc,$(CHAINS_dsc_enc),fast,$(ANNOTATED_SELFTEST)/long_hold,dsc_enc=$(ANNOTATED_SELFTEST)/long_hold.sdf),annotated chains,scan chains: [0-9]+ timing-check violations on 1 instances)
	@echo "==> BIST pass without a fault at SS with 3 ns more on one read data wire of $(ANNOTATED_PLANT_SRAM)"
	@$(call annotated_case,slow_read,$(CHECK_BUILD_dsc_top)/dsc_top_slow.sdf,--add-ps 3000 --from-pin '$(ANNOTATED_PLANT_SRAM)\\\.u_ram/rd_out',\
	  $(call annotated_bist,slow,$(call ANNOTATED_PERIOD,850MHZ),$(ANNOTATED_SELFTEST)/slow_read,,dsc_top=$(ANNOTATED_SELFTEST)/slow_read.sdf \
	  dsc_fetch=$(CHECK_BUILD_dsc_fetch)/dsc_fetch_slow.sdf dsc_enc=$(CHECK_BUILD_dsc_enc)/dsc_enc_slow.sdf),annotated bist,pass 0 \(no fault\) mbist_fail 40000)
