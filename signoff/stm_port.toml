include = "signoff/stm_port.limits.toml"
design = "designs/stm_port.json"

[files]
synth = "build/stm_port/results/asap7/stm_port/base/1_2_yosys.v"
odb = "build/stm_port/results/asap7/stm_port/base/6_final.odb"
gds = "build/stm_port/results/asap7/stm_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stm_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
