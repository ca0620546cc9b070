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

# Partition port budgets, derived in the implementation plan (Port budgets)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"
