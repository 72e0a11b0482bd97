# Formal checks, outside CI

.PHONY: dispatcher-proof

# Input stage and dispatcher against a copy whose start spacing is cut out. Plain traffic must
# prove equal, and slot commands and framing reports must show the difference. Two cores.
dispatcher-proof:
	tests/formal/dispatcher_spacing/run.sh $(BUILD)/mutant_proof
