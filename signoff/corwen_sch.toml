# Corwen-SCH sign-off configuration
include = "signoff/corwen_sch.common.toml"
design = "design.json"
patience = 3

# Build folders, so that a run can judge another build: -D layout=build/other/pnr
[vars]
synth = "build/synth"
layout = "build/pnr"

[files]
synth = "$synth/corwen_sch.v"
def = "$layout/6_eco.def"
gds = "$layout/6_eco.gds"

