# Kabale-MFE sign-off configuration, level mfe

include = "signoff/mfe.limits.toml"
design = "design.json"

# a flat block of 46,000 cells runs past the default time-outs
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# workload run, between the figures the bench prints around its window
# Each bump's pad is about 16 um wide and covers three M9 straps of its rail, so each of them gets three feed points 6 um apart.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VSS = [
  ["M9", 6.16, 16.16], ["M9", 6.16, 22.16], ["M9", 6.16, 28.16],
  ["M9", 12.16, 16.16], ["M9", 12.16, 22.16], ["M9", 12.16, 28.16],
  ["M9", 18.16, 16.16], ["M9", 18.16, 22.16], ["M9", 18.16, 28.16],
  ["M9", 6.16, 56.16], ["M9", 6.16, 62.16], ["M9", 6.16, 68.16],
  ["M9", 12.16, 56.16], ["M9", 12.16, 62.16], ["M9", 12.16, 68.16],
  ["M9", 18.16, 56.16], ["M9", 18.16, 62.16], ["M9", 18.16, 68.16],
  ["M9", 6.16, 96.16], ["M9", 6.16, 102.16], ["M9", 6.16, 108.16],
  ["M9", 12.16, 96.16], ["M9", 12.16, 102.16], ["M9", 12.16, 108.16],
  ["M9", 18.16, 96.16], ["M9", 18.16, 102.16], ["M9", 18.16, 108.16],
  ["M9", 46.16, 16.16], ["M9", 46.16, 22.16], ["M9", 46.16, 28.16],
  ["M9", 52.16, 16.16], ["M9", 52.16, 22.16], ["M9", 52.16, 28.16],
  ["M9", 58.16, 16.16], ["M9", 58.16, 22.16], ["M9", 58.16, 28.16],
  ["M9", 46.16, 56.16], ["M9", 46.16, 62.16], ["M9", 46.16, 68.16],
  ["M9", 52.16, 56.16], ["M9", 52.16, 62.16], ["M9", 52.16, 68.16],
  ["M9", 58.16, 56.16], ["M9", 58.16, 62.16], ["M9", 58.16, 68.16],
  ["M9", 46.16, 96.16], ["M9", 46.16, 102.16], ["M9", 46.16, 108.16],
  ["M9", 52.16, 96.16], ["M9", 52.16, 102.16], ["M9", 52.16, 108.16],
  ["M9", 58.16, 96.16], ["M9", 58.16, 102.16], ["M9", 58.16, 108.16],
  ["M9", 86.16, 16.16], ["M9", 86.16, 22.16], ["M9", 86.16, 28.16],
  ["M9", 92.16, 16.16], ["M9", 92.16, 22.16], ["M9", 92.16, 28.16],
  ["M9", 98.16, 16.16], ["M9", 98.16, 22.16], ["M9", 98.16, 28.16],
  ["M9", 86.16, 56.16], ["M9", 86.16, 62.16], ["M9", 86.16, 68.16],
  ["M9", 92.16, 56.16], ["M9", 92.16, 62.16], ["M9", 92.16, 68.16],
  ["M9", 98.16, 56.16], ["M9", 98.16, 62.16], ["M9", 98.16, 68.16],
  ["M9", 86.16, 96.16], ["M9", 86.16, 102.16], ["M9", 86.16, 108.16],
  ["M9", 92.16, 96.16], ["M9", 92.16, 102.16], ["M9", 92.16, 108.16],
  ["M9", 98.16, 96.16], ["M9", 98.16, 102.16], ["M9", 98.16, 108.16],
  ["M9", 126.16, 16.16], ["M9", 126.16, 22.16], ["M9", 126.16, 28.16],
  ["M9", 132.16, 16.16], ["M9", 132.16, 22.16], ["M9", 132.16, 28.16],
  ["M9", 138.16, 16.16], ["M9", 138.16, 22.16], ["M9", 138.16, 28.16],
  ["M9", 126.16, 56.16], ["M9", 126.16, 62.16], ["M9", 126.16, 68.16],
  ["M9", 132.16, 56.16], ["M9", 132.16, 62.16], ["M9", 132.16, 68.16],
  ["M9", 138.16, 56.16], ["M9", 138.16, 62.16], ["M9", 138.16, 68.16],
  ["M9", 126.16, 96.16], ["M9", 126.16, 102.16], ["M9", 126.16, 108.16],
  ["M9", 132.16, 96.16], ["M9", 132.16, 102.16], ["M9", 132.16, 108.16],
  ["M9", 138.16, 96.16], ["M9", 138.16, 102.16], ["M9", 138.16, 108.16],
  ["M9", 166.16, 16.16], ["M9", 166.16, 22.16], ["M9", 166.16, 28.16],
  ["M9", 172.16, 16.16], ["M9", 172.16, 22.16], ["M9", 172.16, 28.16],
  ["M9", 178.16, 16.16], ["M9", 178.16, 22.16], ["M9", 178.16, 28.16],
  ["M9", 166.16, 56.16], ["M9", 166.16, 62.16], ["M9", 166.16, 68.16],
  ["M9", 172.16, 56.16], ["M9", 172.16, 62.16], ["M9", 172.16, 68.16],
  ["M9", 178.16, 56.16], ["M9", 178.16, 62.16], ["M9", 178.16, 68.16],
  ["M9", 166.16, 96.16], ["M9", 166.16, 102.16], ["M9", 166.16, 108.16],
  ["M9", 172.16, 96.16], ["M9", 172.16, 102.16], ["M9", 172.16, 108.16],
  ["M9", 178.16, 96.16], ["M9", 178.16, 102.16], ["M9", 178.16, 108.16],
]
sources.VDD = [
  ["M9", 26.16, 16.16], ["M9", 26.16, 22.16], ["M9", 26.16, 28.16],
  ["M9", 32.16, 16.16], ["M9", 32.16, 22.16], ["M9", 32.16, 28.16],
  ["M9", 38.16, 16.16], ["M9", 38.16, 22.16], ["M9", 38.16, 28.16],
  ["M9", 26.16, 56.16], ["M9", 26.16, 62.16], ["M9", 26.16, 68.16],
  ["M9", 32.16, 56.16], ["M9", 32.16, 62.16], ["M9", 32.16, 68.16],
  ["M9", 38.16, 56.16], ["M9", 38.16, 62.16], ["M9", 38.16, 68.16],
  ["M9", 26.16, 96.16], ["M9", 26.16, 102.16], ["M9", 26.16, 108.16],
  ["M9", 32.16, 96.16], ["M9", 32.16, 102.16], ["M9", 32.16, 108.16],
  ["M9", 38.16, 96.16], ["M9", 38.16, 102.16], ["M9", 38.16, 108.16],
  ["M9", 66.16, 16.16], ["M9", 66.16, 22.16], ["M9", 66.16, 28.16],
  ["M9", 72.16, 16.16], ["M9", 72.16, 22.16], ["M9", 72.16, 28.16],
  ["M9", 78.16, 16.16], ["M9", 78.16, 22.16], ["M9", 78.16, 28.16],
  ["M9", 66.16, 56.16], ["M9", 66.16, 62.16], ["M9", 66.16, 68.16],
  ["M9", 72.16, 56.16], ["M9", 72.16, 62.16], ["M9", 72.16, 68.16],
  ["M9", 78.16, 56.16], ["M9", 78.16, 62.16], ["M9", 78.16, 68.16],
  ["M9", 66.16, 96.16], ["M9", 66.16, 102.16], ["M9", 66.16, 108.16],
  ["M9", 72.16, 96.16], ["M9", 72.16, 102.16], ["M9", 72.16, 108.16],
  ["M9", 78.16, 96.16], ["M9", 78.16, 102.16], ["M9", 78.16, 108.16],
  ["M9", 106.16, 16.16], ["M9", 106.16, 22.16], ["M9", 106.16, 28.16],
  ["M9", 112.16, 16.16], ["M9", 112.16, 22.16], ["M9", 112.16, 28.16],
  ["M9", 118.16, 16.16], ["M9", 118.16, 22.16], ["M9", 118.16, 28.16],
  ["M9", 106.16, 56.16], ["M9", 106.16, 62.16], ["M9", 106.16, 68.16],
  ["M9", 112.16, 56.16], ["M9", 112.16, 62.16], ["M9", 112.16, 68.16],
  ["M9", 118.16, 56.16], ["M9", 118.16, 62.16], ["M9", 118.16, 68.16],
  ["M9", 106.16, 96.16], ["M9", 106.16, 102.16], ["M9", 106.16, 108.16],
  ["M9", 112.16, 96.16], ["M9", 112.16, 102.16], ["M9", 112.16, 108.16],
  ["M9", 118.16, 96.16], ["M9", 118.16, 102.16], ["M9", 118.16, 108.16],
  ["M9", 146.16, 16.16], ["M9", 146.16, 22.16], ["M9", 146.16, 28.16],
  ["M9", 152.16, 16.16], ["M9", 152.16, 22.16], ["M9", 152.16, 28.16],
  ["M9", 158.16, 16.16], ["M9", 158.16, 22.16], ["M9", 158.16, 28.16],
  ["M9", 146.16, 56.16], ["M9", 146.16, 62.16], ["M9", 146.16, 68.16],
  ["M9", 152.16, 56.16], ["M9", 152.16, 62.16], ["M9", 152.16, 68.16],
  ["M9", 158.16, 56.16], ["M9", 158.16, 62.16], ["M9", 158.16, 68.16],
  ["M9", 146.16, 96.16], ["M9", 146.16, 102.16], ["M9", 146.16, 108.16],
  ["M9", 152.16, 96.16], ["M9", 152.16, 102.16], ["M9", 152.16, 108.16],
  ["M9", 158.16, 96.16], ["M9", 158.16, 102.16], ["M9", 158.16, 108.16],
  ["M9", 186.16, 16.16], ["M9", 186.16, 22.16], ["M9", 186.16, 28.16],
  ["M9", 192.16, 16.16], ["M9", 192.16, 22.16], ["M9", 192.16, 28.16],
  ["M9", 198.16, 16.16], ["M9", 198.16, 22.16], ["M9", 198.16, 28.16],
  ["M9", 186.16, 56.16], ["M9", 186.16, 62.16], ["M9", 186.16, 68.16],
  ["M9", 192.16, 56.16], ["M9", 192.16, 62.16], ["M9", 192.16, 68.16],
  ["M9", 198.16, 56.16], ["M9", 198.16, 62.16], ["M9", 198.16, 68.16],
  ["M9", 186.16, 96.16], ["M9", 186.16, 102.16], ["M9", 186.16, 108.16],
  ["M9", 192.16, 96.16], ["M9", 192.16, 102.16], ["M9", 192.16, 108.16],
  ["M9", 198.16, 96.16], ["M9", 198.16, 102.16], ["M9", 198.16, 108.16],
]


# test mode bypasses both reset synchronizers, so the tester drives the
# registers' resets straight from the pins
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode selects the reset pins past u_core_reset, the ingress and link synchronizers (u_reset_sync) and u_ring.u_reset_sync, and the tester holds them steady through each shift"

# handshakes between the core and the ring, each into a two-stage
# synchronizer (u_ring.u_limit_req_sync, u_ring.u_snap_ack_sync,
# u_events.u_limit_ack_sync, u_events.u_snap_req_sync, u_events.u_ring_rst_sync)
[[crossing]]
scheme = "synchroniser"
from = ["u_events.limit_req", "u_events.snap_ack", "u_ring.limit_ack", "u_ring.snap_req", "u_ring.u_reset_sync.sync_q"]
reason = "level handshakes and the released ring reset, each held until the far side answers"

# resets, asserted at once and released through their synchronizers
# the core reset has a synchronizer of its own in the ingress and in each of
# the eight egress links
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q", "u_ingress.u_reset_sync.meta_q", "u_ingress.u_reset_sync.sync_q", "g_egress*.u_egress.u_reset_sync.meta_q", "g_egress*.u_egress.u_reset_sync.sync_q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released on the second clk edge by u_core_reset and by the ingress and link synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset_sync.meta_q", "u_ring.u_reset_sync.sync_q"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released on the second ring_clk edge by u_ring.u_reset_sync"

# limits held by the ring from before the request until after the
# acknowledge, loaded by the core once u_events.u_limit_ack_sync has seen it
[[crossing]]
scheme = "qualified"
from = ["u_ring.limit_hold"]
reason = "stable while the synchronized acknowledge enables the load of the credit limits"

# snapshot copy held from one request to the next, read by the ring once
# u_ring.u_snap_ack_sync has seen the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_events.snapshot"]
reason = "written once per request and stable while the ring reads it after the synchronized acknowledge"

# abstract handed to slice integration, copied from build/views by make views-commit
[[rebuilt]]
committed = "views/mfe.lef"
built = "build/views/mfe.lef"

[[rebuilt]]
committed = "views/mfe_SS.lib"
built = "build/views/mfe_SS.lib"

[[rebuilt]]
committed = "views/mfe_TT.lib"
built = "build/views/mfe_TT.lib"

[[rebuilt]]
committed = "views/mfe_FF.lib"
built = "build/views/mfe_FF.lib"

# rate after unequal pauses on the one drawn pattern that still falls short
[[goal]]
figure = "bench_known_miss_beats_per_cycle"
min = 1.0
