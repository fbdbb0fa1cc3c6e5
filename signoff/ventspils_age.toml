#------------------------------------------------------------------------------
# ventspils_age.toml  Sign-off configuration of the A0 block
#------------------------------------------------------------------------------
include = "signoff/ventspils_age.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb   = "build/flow/final/6_final.odb"
gds   = "build/flow/final/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
