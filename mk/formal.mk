# Formal checks, outside CI

.PHONY: dispatcher-proof merge-gate-proof

# Input stage and dispatcher against a copy whose start spacing is cut out. Plain traffic must
# prove equal, and slot commands and framing reports must show the difference. Two cores.
dispatcher-proof:
	tests/formal/dispatcher_spacing/run.sh $(BUILD)/mutant_proof

# Release scheduler and byte aligner against a copy whose merge gate stays closed in reset.
# Everything that leaves them must prove equal, and the idle write pins must show the
# difference. Two cores.
merge-gate-proof:
	tests/formal/merge_gate/run.sh $(BUILD)/merge_gate_proof
