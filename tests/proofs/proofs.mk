# ============================================================================
# proofs.mk
# Proofs on the sign-off's surviving mutants
# ============================================================================

# Run from the repository root, on its own or included from the Makefile:
#   make -f tests/proofs/proofs.mk prove-survivors

PROOF_DIR    ?= tests/proofs
PROOF_BUILD  ?= build/survivors
PROOF_PYTHON ?= python3
PROOF_RTL    := $(shell cat rtl/files.f)
PROOF_GATES   = ICGx1_ASAP7_75t_R ICGx5_ASAP7_75t_R
PROOF_SRAM    = fakeram_256x64

.PHONY: prove-survivors refute-proofs show-survivor34

# ----------------------------------------------------------------------------
# Proofs and their settings
# ----------------------------------------------------------------------------

# Survivor 13 rests on the reservation proof, survivor 22 on the row select
# proof. Survivor 9 of the draw with seed 2 has the write phase proof.
PROOFS = reservation output_buffer row_select row_memory write_phase

prove-survivors: $(foreach proof,$(PROOFS),$(PROOF_BUILD)/$(proof)/passed) $(PROOF_BUILD)/write_phase/loads
	@cat $^

# No more than six beats ever wait in the output buffer's store
reservation_TOP    = dwc_engine
reservation_CUT    = ring_node reset_sync row_memory window_crossbar config_active stream_ingress
reservation_PAIR   = --reset cut__u_core_reset__rst_n --tie scan_en=0 --probe u_output_buffer.stored_count

# The output buffer with survivor 13 gives the same outputs
output_buffer_TOP    = output_buffer
output_buffer_MUTANT = survivor13
output_buffer_PAIR   = --reset rst_n --tie scan_en=0 --different 'g_entry[6].out_entry_' \
                       --probe stored_count --probe read_pointer --probe write_pointer --probe head_valid \
                       --probe 'g_entry[6].out_entry_data' --probe 'g_entry[6].out_entry_first' \
                       --probe 'g_entry[6].out_entry_last'

# No SRAM is written in a cycle in which its row slot is read
row_select_TOP    = dwc_engine
row_select_CUT    = ring_node reset_sync row_memory window_crossbar channel_lane requantizer output_buffer
row_select_PAIR   = --reset cut__u_core_reset__rst_n --tie scan_en=0 \
                    --probe u_sequencer.state --probe u_sequencer.dilation2 \
                    --probe u_sequencer.last_column --probe u_sequencer.last_row

# The engine with survivor 22 gives the same outputs
row_memory_TOP    = dwc_engine
row_memory_MUTANT = survivor22
row_memory_CUT    = ring_node reset_sync
row_memory_PAIR   = --reset cut__u_core_reset__rst_n --tie scan_en=0 --memory $(PROOF_SRAM) \
                    --probe u_row_memory.write_enable --probe u_row_memory.write_slot \
                    --probe u_row_memory.read_slots

# No word that survivor 9 of the draw with seed 2 changes reaches a tap. The
# input pixels are tied to zero and the data registers of the port, the
# bypass and the window start at zero, so that a nonzero tap can only come
# from a tainted SRAM word. The window columns take their names from the
# lane's tap sources, and the bypass registers from the crossbar's output
# column_in. The checks include those of the row select proof.
LANE_NUMBERS = 0 1 2 3

write_phase_TOP      = dwc_engine
write_phase_RELEASE  = seed2_survivor9
write_phase_CUT      = ring_node reset_sync requantizer output_buffer
write_phase_INCLUDES = row_select_checks.sv
write_phase_PAIR     = --reset cut__u_core_reset__rst_n --tie scan_en=0 --tie s_axis_tdata=0 \
                       --memory $(PROOF_SRAM) --zero column_in --zero u_stream_ingress.head_data \
                       $(foreach net,state dilation2 last_column last_row slot_cycle read_column top_slot middle_slot, \
                         --probe u_sequencer.$(net)) \
                       $(foreach net,write_enable write_slot write_phase read_slots,--probe u_row_memory.$(net)) \
                       --probe read_enable --probe select_top --probe u_stream_ingress.head_data \
                       $(foreach lane,$(LANE_NUMBERS), \
                         --probe 'g_lane[$(lane)].u_channel_lane.win_taps' \
                         --probe 'g_lane[$(lane)].u_channel_lane.sources' \
                         --probe 'g_lane[$(lane)].u_channel_lane.window_shift' \
                         --probe 'u_window_crossbar.g_lane[$(lane)].mem_select_top' \
                         --probe 'u_window_crossbar.g_lane[$(lane)].mem_select_middle' \
                         --zero 'g_lane[$(lane)].u_channel_lane.win_taps' \
                         --zero 'g_lane[$(lane)].u_channel_lane.sources')

# ----------------------------------------------------------------------------
# Bad inputs, on which every proof must fail
# ----------------------------------------------------------------------------

# Each takes the settings and checks of its proof and changes one input
REFUTED = reservation_limit output_buffer_data row_select_middle row_memory_slot0 write_phase_odd \
          write_phase_right

refute-proofs: $(foreach proof,$(REFUTED),$(PROOF_BUILD)/$(proof)/refuted) \
               $(PROOF_BUILD)/write_phase_shift/loads_refuted
	@cat $^

# Eight reservations let a seventh beat wait in the store
reservation_limit_BASE    = reservation
reservation_limit_RELEASE = bad_reserve_limit
reservation_limit_JOB     = reservation_bmc

# Entry 6 returns its beat with bit 0 inverted
output_buffer_data_BASE   = output_buffer
output_buffer_data_MUTANT = bad_entry_data
output_buffer_data_JOB    = output_buffer_bmc

# The middle kernel row read from the row slot being written, at dilation 1
row_select_middle_BASE    = row_select
row_select_middle_RELEASE = bad_middle_slot
row_select_middle_JOB     = row_select_bmc

# Sign-off mutant 6, caught by the bench: SRAM 0 never written
row_memory_slot0_BASE   = row_memory
row_memory_slot0_MUTANT = bad_slot0_write

# SRAM 9 written in the even columns only
write_phase_odd_BASE    = write_phase
write_phase_odd_RELEASE = bad_odd_write
write_phase_odd_JOB     = write_phase_bmc

# Right taps that take a word after a cycle without a read
write_phase_right_BASE    = write_phase
write_phase_right_RELEASE = bad_right_tap
write_phase_right_JOB     = write_phase_bmc

# A window shift that an SRAM word can start
write_phase_shift_BASE    = write_phase
write_phase_shift_RELEASE = bad_data_shift

# ----------------------------------------------------------------------------
# Loads of the SRAM words
# ----------------------------------------------------------------------------

# The write phase proof follows the SRAM words as taint. It rests on the
# words reaching the windows and the tap registers alone, so that the
# mutant's control is the released engine's.
DATA_LOADS = $(PROOF_PYTHON) $(PROOF_DIR)/data_loads.py --design $(@D)/gold.json --top dwc_engine \
               --net u_row_memory.read_data \
               $(foreach lane,$(LANE_NUMBERS),--allow 'g_lane[$(lane)].u_channel_lane.sources' \
                 --stop 'g_lane[$(lane)].u_channel_lane.win_taps')

$(PROOF_BUILD)/%/loads: $(PROOF_BUILD)/%/pair.json $(PROOF_DIR)/data_loads.py
	@$(DATA_LOADS) > $(@D)/loads.log || { tail -n 3 $(@D)/loads.log; echo "$*: SRAM words reach more than the windows and taps"; exit 1; }
	@echo "$*: $$(tail -n 1 $(@D)/loads.log)" | tee $@

$(PROOF_BUILD)/%/loads_refuted: $(PROOF_BUILD)/%/pair.json $(PROOF_DIR)/data_loads.py
	@if $(DATA_LOADS) > $(@D)/loads.log; then echo "$*: expected SRAM words to reach a register or cell outside the windows and taps"; exit 1; fi
	@echo "$*: $$(grep -m 1 'not allowed' $(@D)/loads.log)" | tee $@

# ----------------------------------------------------------------------------
# Survivor 34, which changes an output
# ----------------------------------------------------------------------------

# The bounded search must find the port difference, and must find none
# with the released sequencer on both sides
drain_counter_TOP    = dwc_engine
drain_counter_MUTANT = survivor34
drain_counter_CUT    = ring_node reset_sync row_memory window_crossbar channel_lane requantizer output_buffer
drain_counter_PAIR   = --reset cut__u_core_reset__rst_n --tie scan_en=0

drain_counter_same_BASE   = drain_counter
drain_counter_same_MUTANT = released

show-survivor34: $(PROOF_BUILD)/drain_counter/refuted $(PROOF_BUILD)/drain_counter_same/passed
	@cat $^

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Settings of a bad input fall back to those of its proof
setting = $(or $($(1)_$(2)),$(if $($(1)_BASE),$($($(1)_BASE)_$(2))))
checks  = $(or $(call setting,$(1),CHECKS),$(or $($(1)_BASE),$(1)))
job     = $(or $(call setting,$(1),JOB),$(call checks,$(1)))

# Released RTL, with a patch applied where the setting names one
$(PROOF_BUILD)/src/released/stamp: $(PROOF_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	touch $@

$(PROOF_BUILD)/src/%/stamp: $(PROOF_DIR)/%.patch $(PROOF_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	touch $@

# $(call read_design,SOURCE,TOP,CUT,JSON): flat design with the cut modules
# and the kit cells left as boxes
read_design = yosys -q -l $(basename $(4)).log \
                -p 'read_verilog -sv -lib $(PROOF_DIR)/cells.v' \
                -p 'read_slang --ignore-assertions $(foreach module,$(3),--blackboxed-module $(module)) \
                    -I $(1)/rtl $(addprefix $(1)/,$(PROOF_RTL)) --top $(2)' \
                -p 'hierarchy -top $(2)' -p 'proc' -p 'opt_clean' -p 'write_json $(4)' \
                > /dev/null 2>&1 || { tail -n 5 $(basename $(4)).log; exit 1; }

# ----------------------------------------------------------------------------
# Joined model
# ----------------------------------------------------------------------------

# Secondary expansion holds for every rule below this line, so the fragment
# is included after the Makefile's own rules
.SECONDEXPANSION:
.PRECIOUS: $(PROOF_BUILD)/%/pair.json $(PROOF_BUILD)/%/verdict $(PROOF_BUILD)/src/%/stamp

$(PROOF_BUILD)/%/pair.json: $(PROOF_BUILD)/src/$$(or $$(call setting,$$*,RELEASE),released)/stamp \
                            $$(if $$(call setting,$$*,MUTANT),$(PROOF_BUILD)/src/$$(call setting,$$*,MUTANT)/stamp) \
                            $(PROOF_DIR)/pair_designs.py $(PROOF_DIR)/cells.v
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call read_design,$(PROOF_BUILD)/src/$(or $(call setting,$*,RELEASE),released),$(call setting,$*,TOP),$(call setting,$*,CUT),$(@D)/gold.json)
	$(if $(call setting,$*,MUTANT),$(call read_design,$(PROOF_BUILD)/src/$(call setting,$*,MUTANT),$(call setting,$*,TOP),$(call setting,$*,CUT),$(@D)/mutant.json))
	$(PROOF_PYTHON) $(PROOF_DIR)/pair_designs.py --gold $(@D)/gold.json \
	  $(if $(call setting,$*,MUTANT),--mutant $(@D)/mutant.json) \
	  --top $(call setting,$*,TOP) --clock $(if $(filter dwc_engine,$(call setting,$*,TOP)),core_clk,clk) \
	  $(foreach gate,$(PROOF_GATES),--gate $(gate)) $(foreach module,$(call setting,$*,CUT),--cut $(module)) $(call setting,$*,PAIR) \
	  --out $@ --wrapper $(@D)/proof.sv --checks $(call checks,$*)_checks.sv > $(@D)/pair.log

# ----------------------------------------------------------------------------
# Provers
# ----------------------------------------------------------------------------

# SymbiYosys runs every proof but one, from a job file
$(PROOF_BUILD)/%/verdict: $(PROOF_BUILD)/%/pair.json $(PROOF_DIR)/$$(call checks,$$*)_checks.sv \
                          $(PROOF_DIR)/$$(call job,$$*).sby \
                          $$(addprefix $(PROOF_DIR)/,$$(call setting,$$*,INCLUDES))
	rm -f $@
	cp $(PROOF_DIR)/$(call checks,$*)_checks.sv $(PROOF_DIR)/$(call job,$*).sby \
	  $(addprefix $(PROOF_DIR)/,$(call setting,$*,INCLUDES)) $(@D)/
	cd $(@D) && { TMPDIR=/tmp /usr/bin/time -q -f %e -o seconds timeout 900 sby -f $(call job,$*).sby > sby.log 2>&1 || true; }
	grep -o "DONE (.*)" $(@D)/sby.log | sed 's/DONE (\([A-Z]*\).*/\1/' > $@.new || true
	@test -s $@.new || { tail -n 5 $(@D)/sby.log; echo "$*: the prover gave no verdict"; exit 1; }
	mv $@.new $@

# The engine with survivor 22 is too large for the SMT solver: ABC merges the
# copies' equal flops by signal correspondence and proves what is left. When
# no latch is left a combinational check ends it, and otherwise
# property-directed reachability.
$(PROOF_BUILD)/row_memory/verdict $(PROOF_BUILD)/row_memory_slot0/verdict: \
    $(PROOF_BUILD)/%/verdict: $(PROOF_BUILD)/%/pair.json $(PROOF_DIR)/row_memory_checks.sv $(PROOF_DIR)/aiger.ys
	rm -f $@
	cp $(PROOF_DIR)/row_memory_checks.sv $(PROOF_DIR)/aiger.ys $(@D)/
	cd $(@D) && yosys -ql aiger.log aiger.ys > /dev/null 2>&1 || { tail -n 5 aiger.log; exit 1; }
	cd $(@D) && { TMPDIR=/tmp /usr/bin/time -q -f %e -o seconds timeout 900 yosys-abc -c \
	  'read_aiger proof.aig; strash; scorr -F 2; print_stats; dprove' > abc.log 2>&1 || true; }
	if grep -q "network has no latches" $(@D)/abc.log; then :; else \
	  cd $(@D) && { TMPDIR=/tmp timeout 900 yosys-abc -c \
	    'read_aiger proof.aig; strash; scorr -F 2; print_stats; pdr -T 600' >> abc.log 2>&1 || true; }; fi
	if grep -q "was asserted in frame" $(@D)/abc.log; then echo FAIL; \
	  elif grep -q "Networks are equivalent" $(@D)/abc.log; then echo PASS; \
	  elif grep -q "network has no latches" $(@D)/abc.log && grep -qx "UNSATISFIABLE.*" $(@D)/abc.log; then echo PASS; \
	  elif grep -q "^Property proved" $(@D)/abc.log; then echo PASS; \
	  fi > $@.new
	@test -s $@.new || { tail -n 5 $(@D)/abc.log; echo "$*: the prover gave no verdict"; exit 1; }
	mv $@.new $@

# A bounded search that passes has only found no counterexample
$(PROOF_BUILD)/%/passed: $(PROOF_BUILD)/%/verdict
	@grep -qx PASS $< || { echo "$*: no proof ($$(cat $<))"; exit 1; }
	@if grep -qx "mode bmc" $(@D)/*.sby 2>/dev/null; then \
	  echo "$*: no counterexample up to the bound, in $$(cat $(@D)/seconds) s"; \
	else \
	  echo "$*: proved in $$(cat $(@D)/seconds) s"; \
	fi | tee $@

$(PROOF_BUILD)/%/refuted: $(PROOF_BUILD)/%/verdict
	@grep -qx FAIL $< || { echo "$*: expected a counterexample, got $$(cat $<)"; exit 1; }
	@echo "$*: counterexample found in $$(cat $(@D)/seconds) s" | tee $@
