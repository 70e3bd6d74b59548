# GAYAL-DPC sign-off configuration
include = "signoff/gayal_dpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/gayal_dpc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gayal_dpc/base/6_final.odb"
gds = "build/flow/results/asap7/gayal_dpc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]
