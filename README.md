# Kabale-MFE

Kabale-MFE is the multicast reply fan-out engine of one GPU L2 slice. It
accepts 64-byte replies as two 256-bit beats on a valid/ready port, stores each
reply once in a buffer of four single-port 64x256 SRAM banks, and delivers a
copy to every graphics processing cluster named in the reply's 8-bit mask over
eight credit-based egress links. Eight 64x21 SRAM queues keep per-link order,
and a register ring on its own 200 MHz clock sets credit limits and reads event
counters. The block is one flat level, `mfe`, built on ASAP7 with an approved
cell list at 1.067 GHz (0.937 ns).

![Routed layout](runs/mfe_routed.png)

The picture is the first routed layout (commit aa07f83), before the egress
fences and the new power grid.

The design is not signed off. The only full sign-off so far ran on the first
routed layout (flow and RTL of commit aa07f83) and ended SIGNOFF FAIL, with
23 checks passed. The flow has since been changed for each of its misses,
and `make signoff` was started from a clean checkout of commit 2c4e6b1. That
run reached detailed routing, whose violations fell too slowly (257 after
twelve rounds, where the first layout was clean after eight), and it was
stopped there (`runs/route_fences.rst`). No sign-off of the new layout
exists yet. Every miss stands in `signoff/pending` with its
figure. The design is signed off only when one `make signoff` run from a
clean checkout gives SIGNOFF PASS and the project's own checks pass.

The RTL is frozen at commit e03ce0a (see `doc/plan.rst`).

## Targets and results

The first figure column is the full sign-off of the first routed layout
(`runs/signoff.rst`, commit aa07f83). The second is the flow of commit
2c4e6b1 in the clean-checkout run, at the last stage it reached, global
route, on routed estimates (`runs/egress_fence.rst`), or the named check.
Bench figures come from CI's sign-off run of the bench.

| Target | Limit | Layout of aa07f83, sign-off | Flow of 2c4e6b1 |
|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.000 (`bench_beats_per_cycle`, `test=workload`) | same RTL |
| Throughput after unequal link pauses | 1.0 beat per cycle | 1.000 (`test=merge`) | same RTL |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`bench_latency_cycles`) | same RTL |
| Setup at SS with 5% OCV, func | 0 ps | -28.9 ps on 67 endpoints (allocation loop); `in_ready` port -2.7 ps | +5.2 ps (global route estimates) |
| Hold at SS and FF | 0 ps | -34.8 ps (SS), -52.8 ps (FF), mostly scan paths into egress link 1 | -4.7 ps (SS), -11.6 ps (FF), ingress inputs (global route estimates) |
| Slew at SS | 320 ps | 925 pins over, worst 529 ps (crossbar) | 344 pins over (global route estimates) |
| Port registers' clock skew | 46.9 ps | 78.4 ps, egress link 1's gated branch | 320 to 369 ps at SS (mean 334), 187 to 230 ps at FF (mean 202), at most 35 ps from the mean (global route estimates, read in a timing session) |
| Static IR drop per rail | 3% | VDD 10.06%, VSS 6.13%, at a queue macro | VDD 1.96%, VSS 1.88% (sign-off `--only ir` on the old routed layout with the new grid, `runs/ir_drop.rst`) |
| Input ports with a buffer | every port | 170 without | every input buffered (353 buffers at placement) |
| DRC, LVS, routing | clean | clean (sign-off drc, lvs, routing) | detailed route stopped with 257 violations after twelve rounds |
| Approved cells only | no other cell | check-cells passed on the routed netlist | check-cells passed on the synthesized netlist (CI of 2c4e6b1) |
| SLVT share | at most 28% | 0.5% | not measured |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 46%, 1.6:1 (214.27 x 135.54 um die) | unchanged |
| Placed instances | about 48,000 | 54,199 standard cells and 12 macros (46,193 before the clock tree) | 50,091 after global route repair (46,713 at placement) |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 16 chains of 538, 539 and 230 flops, shift simulation passes on the routed netlist | same chains, ordered by clock leaf after the tree; shift simulation not run on a new netlist |
| Power, workload | | 87.0 mW (estimate: typical-only SRAM views) | not measured |

The figures that rest on the SRAMs' typical-only timing views or on the
macros' stated power are estimates.

## Building and testing

The project needs these tools on the PATH: `signoff` (the sign-off command, which
judges every result), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`, which it
installs when missing.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/mfe.toml --only lock,design,bench,coverage,mutants`, the
flow through scan stitching after global placement with the approved-cell and
floorplan checks (each also shown failing on a bad input), and
`signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run, with the project's SRAM and clock-gate models |
| `make model` | the Murphi protocol models (outside CI) |
| `make place` | synthesis to detailed placement |
| `make own-checks` | the project's own checks: approved cells and SLVT share, floorplan and scan targets, placed size, scan shift simulation, four-state simulation, each with its bad-input run |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/plan.rst`: the specification's structure, pipeline, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/model_check.rst`: the protocol model check
- `doc/verification.rst`: testbench runs, coverage, mutants and the project checks
- `runs/`: the table of runs and a record of each run that decided something
