include = ["signoff/hmc_top.limits.toml", "signoff/hmc_top.common.toml"]
design = "design.json"

# the back end's folder, which a trial run can name with -D backend=...
[vars]
backend = "build/backend"

[files]
synth = "build/flow/synth/hmc_top.v"
odb = "$backend/final.odb"
gds = "$backend/hmc_top.gds"
