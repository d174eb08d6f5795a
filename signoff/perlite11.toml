include = ["signoff/perlite.limits.toml", "signoff/perlite.common.toml"]
design = "eco/design_1_1.json"

[files]
synth = "build/rev1_1/flow/1_synth.v"
odb = "build/flow11/6_final.odb"
gds = "build/flow11/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/perlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perlite_shift.sdc"]
