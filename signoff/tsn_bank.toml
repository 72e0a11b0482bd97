include = "signoff/tsn_bank.limits.toml"
design = "designs/tsn_bank.json"

[files]
synth = "build/tsn_bank/1_synth.v"
odb = "build/tsn_bank/6_final.odb"
gds = "build/tsn_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tsn_bank.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
