include = "signoff/kunzum_stm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/kunzum_stm/results/asap7/kunzum_stm/base/1_2_yosys.v"
odb = "build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.odb"
gds = "build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kunzum_stm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kunzum_stm.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "stm_port"
lef = "build/stm_port/views/stm_port.lef"
gds = "build/stm_port/results/asap7/stm_port/base/6_final.gds"
lib = { slow = "build/stm_port/views/stm_port_slow.lib", typical = "build/stm_port/views/stm_port_typical.lib", fast = "build/stm_port/views/stm_port_fast.lib" }
