# Formal checks, outside CI

.PHONY: dispatcher-proof merge-gate-proof release-equiv-proof skip-flag-proof

# Input stage and dispatcher against a copy whose start spacing is cut out. Plain traffic must
# prove equal, and slot commands and framing reports must show the difference. Two cores.
dispatcher-proof:
	tests/formal/dispatcher_spacing/run.sh $(BUILD)/mutant_proof

# Release scheduler and byte aligner against a copy whose merge gate stays closed in reset.
# Everything that leaves them must prove equal, and the idle write pins must show the
# difference. Two cores.
merge-gate-proof:
	tests/formal/merge_gate/run.sh $(BUILD)/merge_gate_proof

# Release arbiter against the version before its control was written bank by bank, registers
# matched by name. Every output, next state and staging macro pin must prove equal, and a copy
# whose staging writes are served in the reverse order must show a difference. Two cores.
release-equiv-proof:
	tests/formal/release_equiv/run.sh $(BUILD)/release_equiv_proof

# Release arbiter against its surviving mutant, which inverts bit 0 of bank 2's write target in
# the compare that clears a skip flag, with the compare's address free. Every output and staging
# macro pin must prove equal by k-induction, and a copy whose skip flag is set at the wrong
# address and a copy whose read stops on a skipped address must each show a difference. Three
# cores at most.
skip-flag-proof:
	tests/formal/skip_flag/run.sh $(BUILD)/skip_flag_proof
