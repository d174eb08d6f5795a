include = ["signoff/perlite4.limits.toml", "signoff/perlite.common.toml"]
design = "perlite4/design.json"

[files]
synth = "build/flow4/1_synth.v"
odb = "build/flow4/6_final.odb"
gds = "build/flow4/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/perlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perlite_shift.sdc"]
