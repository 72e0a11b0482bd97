include = "signoff/tsn_top.limits.toml"
design = "designs/tsn_top.json"

[files]
synth = "build/tsn_top/1_synth.v"
odb = "build/tsn_top/6_final.odb"
gds = "build/tsn_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsn_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tsn_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
