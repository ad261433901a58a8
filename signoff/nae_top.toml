include = ["signoff/nae_top.limits.toml", "signoff/nae_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/nae_top/1_synth.v"
def = "build/nae_top/8_final.def"
gds = "build/nae_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nae_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nae_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nae_top.capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "nae_stripe"
lef = "build/nae_stripe/nae_stripe.lef"
gds = "build/nae_stripe/8_final.gds"
lib = { slow = "build/nae_stripe/nae_stripe_slow.lib", typical = "build/nae_stripe/nae_stripe_typical.lib", fast = "build/nae_stripe/nae_stripe_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "pix_rst_n"]
modes = ["func"]
reason = "outside resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode changes only with clk, pix_clk and scan_clk stopped, for at least 10 ns on each side, as the section Test entry and exit of the Cabochon-NAE plan sets out. It rises after two or more scan_clk pulses at 0 have put the shift clock generator in its start state, with clk stopped high and pix_clk stopped at either level, so every clock multiplexer output stays high or falls. It falls with the reference stopped after a multiple of four pulses, scan_en at 0, clk and pix_clk stopped low, and rst_n and pix_rst_n held low from entry, so every output stays low or falls and the first edge after exit finds the engine in reset. No flop takes an edge as test_mode changes, which make test-entry checks at the clock hub from every generator state and the scan shift simulation checks on the routed netlists"

[[crossing]]
scheme = "other"
from = ["rst_n", "pix_rst_n"]
modes = ["capture"]
reason = "in capture both synchronizers take group 0's shift clock, and their outputs are held inactive while test_mode is 1, so the tester's resets reach no register"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan inputs of flops, which scan_en at 0 leaves unread in the functional mode; the routed netlist's equivalence with the RTL, with scan_en at 0, shows it"
