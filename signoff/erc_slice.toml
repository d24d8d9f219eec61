include = "signoff/erc_slice.limits.toml"
design = "designs/erc_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the top's register files, in the bench's rest of the RTL
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
