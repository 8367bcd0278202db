include = ["signoff/dottyback.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# reg_clk is clk divided by 2 outside the block, with rising edges aligned, in every mode
related_clocks = [["clk", "reg_clk"]]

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

# Registers that synthesis and timing repair copy or move; the equivalence checks prove the netlists equal to the RTL
[[retimed]]
registers = ["u_seq.*", "u_lanes.*", "u_xbar.*", "u_diag.*"]
reason = "synthesis retimes and copies registers of the sequencer, the lanes, the crossbar and the diagonal unit for the 1.0172 ns clock; the equivalence check of the flow and that of sign-off prove the placed and final netlists equal to the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "u_rst_core takes rst_n through two clk flops, and the core resets synchronously from the second, which is a scan cell in the test modes"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "u_rst_reg takes reg_rst_n through two reg_clk flops for the register file and its handshake outputs, and u_sync_cfgrst takes it through two clk flops for the core"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP directly; it is released with TMS high, so the TAP stays in Test-Logic-Reset on whichever edge sees the release"

# Functional inputs in capture
[[crossing]]
scheme = "other"
from = ["cfg_*", "chan_*", "wgt_tready"]
modes = ["capture"]
reason = "the tester holds the functional inputs steady around the one capture pulse, and the constraints bound their wires to the scan period"

# AXI4-Lite address bits below the 32-bit word
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 select nothing"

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
reason = "the fail flags change only on the clk edge on which done rises and hold through rst_n and the next start, and the TAP captures them only while its synchronized done is high"

[[crossing]]
scheme = "static"
from = ["u_tap.scan_mode*"]
reason = "scan mode changes only through the TAP while the core is held in reset, before scan clocks start"

# The bump feed points are written by the grid stage
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/flow/bumps.toml"

# Hazards of the second user in flight, against the reference model
[[extra_bench]]
top = "two_user_tb"
files = ["tb/dottyback_tb_pkg.sv", "tb/two_user_tb.sv"]
plusargs = ["+test=clamp_floor", "+test=clamp_lone", "+test=loop_users", "+test=stall_out", "+test=reg_reset",
            "+test=short_late", "+test=mbist_next", "+test=mbist_restart", "+test=reset_shadow", "+test=throughput",
            "+test=zero_hold", "+test=late_headroom"]

# Core resets of two and five clk edges, from a random start and in mid-run across the power read of lone_user.
# Each run sets its own random start; its seed follows the one that sign-off puts first, and so replaces it.
[[extra_bench]]
top = "reset_length_tb"
files = ["tb/dottyback_tb_pkg.sv", "tb/reset_length_tb.sv"]
plusargs = ["+reset_edges=2 +verilator+rand+reset+2 +verilator+seed+5",
            "+reset_edges=2 +pulses=12 +pulse_lead=86 +verilator+rand+reset+2 +verilator+seed+2",
            "+reset_edges=5 +pulses=12 +pulse_lead=86 +verilator+rand+reset+2 +verilator+seed+9"]

# Full-scale channels in every slot with the largest DIAG_FLOOR, against the reference model
[[extra_bench]]
top = "full_scale_tb"
files = ["tb/dottyback_tb_pkg.sv", "tb/full_scale_tb.sv"]
plusargs = ["+test=full_scale"]

# Power from the workload run's steady state, between the completions that the run prints
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Targets of release 1.6, those of release 1.5 (run record release-1.6), set before the first full run
[[goal]]
figure = "setup_slack_ns"
min = 0.031

[[goal]]
figure = "hold_slack_ns"
min = 0.0121

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

[[goal]]
figure = "power_mw"
