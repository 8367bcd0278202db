include = ["signoff/dottyback.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/dottyback.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The kit's macro, with the project's model: plain writes and the Liberty's read timing
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan, added by the placement stage
[[inserted]]
hold = { scan_en = 0, "clockgate$_*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement; clock gates take scan mode on SE"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk and reg_clk or between the legs' clock branches"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, asserted at any time and released through u_rst_core, u_rst_reg and u_sync_cfgrst"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the synchronizers are bypassed and the tester drives both resets as data"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP directly; it is released with TMS high, so the TAP stays in Test-Logic-Reset on whichever edge sees the release"

# TAP and MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run*"]
reason = "MBIST request from tck into clk through u_sync_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.running*"]
reason = "MBIST done and running from clk into tck through the TAP's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "the fail flags hold while done is high, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode*"]
reason = "scan mode changes only through the TAP while the core is held in reset, before scan clocks start"

# The bump feed points are written by the grid stage
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/flow/bumps.toml"
