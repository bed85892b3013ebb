# Kabale-MFE sign-off configuration, level mfe

include = "signoff/mfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/mfe_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/mfe_shift.sdc"]

# own overwrite models; the kit's 64x256 is an empty stub and its 64x21 ORs writes
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# scan ports in the functional mode, held by case analysis
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
