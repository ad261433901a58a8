include = "signoff/nae_stripe.limits.toml"
design = "designs/nae_stripe.json"

[files]
synth = "build/nae_stripe/1_synth.v"
def = "build/nae_stripe/8_final.def"
gds = "build/nae_stripe/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nae_stripe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nae_stripe.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nae_stripe.capture.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"
