# release 1.8's RTL proved equal to release 1.5's, each clock gate read as the
# load enable of what it clocks, and each macro gate proved open wherever its
# macro is enabled

LOW_POWER_EQUIV := $(LOW_POWER)/equiv
LOW_POWER_EQUIV_FAULTS := storage macro

.PHONY: low-power-equivalence low-power-equivalence-faults

ifeq ($(GRADE_NESTED),)

low-power-equivalence: low-power-patch compact-patch
	@mkdir -p $(LOW_POWER_EQUIV)
	$(call gate_equiv_run,$(COMPACT)/synth_design.json,$(LOW_POWER)/synth_design.json,$(LOW_POWER_EQUIV)/proof,$(LOW_POWER_EQUIV)/proof.log)
	@grep -E '^(cut registers|equivalence|macro gates|total|gate equivalence):' $(LOW_POWER_EQUIV)/proof.log

# Each planted fault goes on a copy of release 1.8's patched RTL and must fail
# its own proof with a counterexample: the storage fault the equivalence, the
# macro fault the proof of the macro gates. An undecided run is no catch.
low-power-equivalence-faults: low-power-patch compact-patch
	@for fault in $(LOW_POWER_EQUIV_FAULTS); do \
		copy=$(LOW_POWER_EQUIV)/fault_$$fault; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(LOW_POWER)/rtl $(LOW_POWER)/synth_design.json $$copy/ || exit 1; \
		patch -p1 -s -d $$copy --no-backup-if-mismatch < tests/faults/low_power_equiv_$$fault.patch || exit 1; \
		$(GATE_EQUIV_SCRIPT) $(COMPACT)/synth_design.json $$copy/synth_design.json $$copy/proof > $$copy/proof.log 2>&1; \
		status=$$?; \
		case $$fault in storage) expected='^equivalence: NOT EQUIVALENT' ;; macro) expected='^macro gates: FAILED' ;; esac; \
		if [ $$status -eq 1 ] && grep -q "$$expected" $$copy/proof.log; then \
			echo "low-power-equivalence-faults: the $$fault fault was caught"; \
			grep -A 3 "$$expected" $$copy/proof.log; \
		else \
			echo "low-power-equivalence-faults: the $$fault fault was not caught (exit $$status)"; \
			tail -n 12 $$copy/proof.log; exit 1; \
		fi; \
	done

endif

# The two bank enable mutants that the locked testbench cannot reach must
# fail the proof of the macro gates, which is their test.
LOW_POWER_PROOF_MUTANTS := bank_enable_without_writer_second_word bank_enable_without_held_request

.PHONY: low-power-mutant-proofs

ifeq ($(GRADE_NESTED),)

low-power-mutant-proofs: low-power-patch compact-patch
	@for mutant in $(LOW_POWER_PROOF_MUTANTS); do \
		copy=$(LOW_POWER_EQUIV)/mutant_$$mutant; \
		rm -rf $$copy && mkdir -p $$copy && cp -r $(LOW_POWER)/rtl $(LOW_POWER)/synth_design.json $$copy/ || exit 1; \
		python3 scripts/apply_mutant.py tests/cases/low_power_mutants.ini $$mutant $$copy || exit 1; \
		$(GATE_EQUIV_SCRIPT) $(COMPACT)/synth_design.json $$copy/synth_design.json $$copy/proof > $$copy/proof.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 1 ] && grep -q '^macro gates: FAILED' $$copy/proof.log; then \
			echo "low-power-mutant-proofs: $$mutant fails the proof of the macro gates"; \
		else \
			echo "low-power-mutant-proofs: $$mutant was not caught (exit $$status)"; \
			tail -n 12 $$copy/proof.log; exit 1; \
		fi; \
	done

endif
