# Release arbiter equivalence

# Read the reference and the arbiter under test, each flattened with its clock gates as enables
read_json design.json

# Lift the staging macros out of both copies, so that both read the same data from the same
# ports and their address, enables and write data are compared as outputs
expose -evert tsn_release_arbiter_reference/t:fakeram7_64x256 tsn_release_arbiter/t:fakeram7_64x256

# Split each register's enable off into a multiplexer
dffunmap

# Give every undefined value a free value of its own in each copy
setundef -anyseq

# Cut each register by its name into an input for its state and an output for its next state,
# a pair for each name that it has. Both copies then start each cycle from one shared state, and
# equal next states and outputs in every state prove them equal in every cycle from any common
# start. A register that one copy lacks leaves a port without a match, which stops equiv_make.
expose -evert-dff tsn_release_arbiter_reference/t:$dff tsn_release_arbiter/t:$dff
opt_clean
select -assert-none t:$*ff* t:$*latch* t:$mem* t:fakeram7_64x256 t:ICGx1_ASAP7_75t_L

# Match the ports alone, so that internal wires and cells of one name may differ
rename -hide tsn_release_arbiter_reference/* tsn_release_arbiter_reference/x:* %d tsn_release_arbiter/* tsn_release_arbiter/x:* %d

# Prove every output and next state equal
equiv_make tsn_release_arbiter_reference tsn_release_arbiter equiv
hierarchy -top equiv
stat
equiv_simple
equiv_status -assert
