include = "signoff/erc_slice.limits.toml"
design = "designs/erc_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
