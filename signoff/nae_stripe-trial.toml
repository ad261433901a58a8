include = "signoff/nae_stripe.limits.toml"
design = "designs/nae_stripe.json"

[files]
synth = "build/nae_stripe/1_synth.v"
def = "build/nae_stripe-trial/8_final.def"
gds = "build/nae_stripe-trial/8_final.gds"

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

# A trial change in metal alone on the stripe: two spare inverters in series on one net. The base layers are the
# cells, with fill, in their places. Every cell pin is on M1, so a change reaches it through new V1 vias, and no
# routing layer is held.
[frozen]
start = "build/nae_stripe/8_final.def"
keep = ["base_layers", "pins", "outline"]
layers = []
