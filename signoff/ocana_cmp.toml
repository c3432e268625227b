include = "signoff/ocana_cmp.limits.toml"
design = "design.json"

# Page buffer macro, simulated with the write-through model
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]
