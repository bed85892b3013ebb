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

The picture is drawn by `flow/picture.py` (`make picture`) from the final
GDS and DEF of the routed layout of the clean-checkout run of commit
9276b9f, before its ECO round (`runs/route_clock_tree.rst`): the SRAM banks
and pointer queues, the egress fences, the cell density, the pins by edge
and the M8 and M9 straps.

The design is not signed off. Commit 9276b9f changed the clock tree stage
so that the macros, the clock gates and the late ingress registers are
clocked ahead of the registers that feed them (`runs/clock_tree_hold.rst`).
Its clean-checkout `make signoff` routed with one router marker; its ECO
round did not finish and was stopped, so the layout before that round was
signed off with `make signoff ECO=0` on a copy of the run's build, in a
checkout of commit 0cf8410, whose flow inputs up to the views are those of
9276b9f (`runs/route_clock_tree.rst`). That sign-off gives SIGNOFF FAIL:
setup misses by 7.5 ps, hold by 1.2 ps on one input, slew on 449 crossbar
pins, port skew by 1.7 ps on one ingress register, one short, and the netlist joins the logic net named `in_ready` to the
port, which fails the equivalence, structure and gate-level checks (fixed in
commit 1c28ec0, not yet through a routed run). The reset copies of commit
0580d0a fail the crossing check, whose synchronizer's first stage must feed
one flop. Every miss stands in `signoff/pending` with its figure. The last
complete record written by `signoff run --record` is that of bafa205
(`runs/signoff.csv`). The design is signed off only when one `make signoff`
run from a clean checkout gives SIGNOFF PASS and the project's own checks
pass.

The RTL is frozen at commit e03ce0a. Commits d5b9dec and 0580d0a changed
it after the freeze, for a failing test and for the reset timing to the
egress outputs (see `doc/plan.rst`).

## Targets and results

The first figure column is the sign-off (`make signoff ECO=0`) of the
routed layout of the clean-checkout run of commit 9276b9f, before its ECO
round (`runs/route_clock_tree.rst`), in both modes at every corner. The
second column is the clean-checkout `make signoff` of commit bafa205 after
its ECO round, and the third the sign-off of that routed layout before its
ECO round, both in `runs/signoff_fences.rst`, with the project's own checks
on each final netlist. Bench figures come from the sign-off run of the
bench.

| Target | Limit | 9276b9f, routed, before the ECO round | bafa205, clean run, after the ECO round | bafa205, routed, before the ECO round |
|---|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | bench passes (16 of 16 items); the gate-level runs fail on `in_ready` | 1.000 (`bench_beats_per_cycle`, `test=workload`) | 1.000 |
| Throughput after unequal link pauses | 1.0 beat per cycle | `test=merge` passes in the bench check | `test=merge` passes in the bench check | passes |
| Latency, ingress beat to first egress beat | 8 cycles | bench passes | 5 cycles (`bench_latency_cycles`) | 5 cycles |
| Setup at SS with 5% OCV, func | 0 ps | -7.5 ps on 9 endpoints (`u_ingress.beat_valid_q` to `u_mask_table.mask_q`); outputs pass | -45.5 ps on 49 endpoints (allocation loop); outputs pass | -9.4 ps on 15 endpoints; `eg_valid[1]` -12.5 ps |
| Hold at SS, TT and FF | 0 ps | -1.2 ps (SS), -1.1 ps (FF), on 1 endpoint (`in_data[1]` into `beat_data_q[1]`), both modes; TT passes | -0.37 ps at SS on 1 endpoint (`in_valid`); TT, FF pass | -14.5 ps (SS), -15.6 ps (TT), -21.7 ps (FF, 123 endpoints) |
| Slew | 320 ps | 449 pins over at SS (worst 643 ps), 111 at TT, 79 at FF (crossbar) | 1,010 pins over at SS, worst 1.01 ns (crossbar) | 1,688 pins over at SS, worst 567 ps |
| Port registers' clock skew | 46.85 ps | 48.6 ps from the mean at SS (`u_ingress.beat_tag_q[8]`, 1 of 2,559), over the limit | 24.5 ps from the mean at SS (pass) | 22.1 ps (pass) |
| Static IR drop per rail | 3% | not measured: the workload run on the netlist failed on `in_ready` | VDD 1.890%, VSS 1.469% (pass) | VDD 1.889%, VSS 1.464% |
| Ports with a buffer | every port | pass | every input; 16 outputs driven by logic (`in_ready`, 15 `scan_out`) | the same |
| DRC | clean | sign-off drc passed; the router's report holds 1 marker | sign-off drc passed (258 rules, 62 of 308 windows); the ECO router's own report kept 17,147 markers | passed |
| LVS, routing | clean | 1 short, `_04023_` to `_04078_` on M2 | 1 short, VDD to `_04087_` on M3 | the same short |
| RTL equivalence | every register | `in_ready` and six ingress registers differ (netlist joins a logic net to the port; fixed in 1c28ec0) | 8,350 of 8,352 proved, 2 on random cycles (pass) | pass |
| Approved cells only | no other cell | not yet run | check-cells passed on the final netlist | passed |
| SLVT share | at most 28% | not yet run | 1.2% (607 of 50,607 instances) | 0.5% |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 46.3% with taps, 1.600 (the frozen 214.27 x 135.54 um die) | 45.92%, 1.600 (214.27 x 135.54 um die) | the same |
| Placed instances | about 48,000 (within 10%) | 50,573 standard cells (+5.4%) and 12 macros | 50,595 standard cells (+5.4%) and 12 macros | 49,881 (+3.9%) |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 16 chains, 8,301 flops (15 of 538 or 539 on `clk`, 230 on `ring_clk`); shift simulation not yet run | 16 chains, 8,301 flops; shift simulation passes on the final netlist | 16 chains, 8,301 flops; shift simulation passes |
| Four-state simulation | no unknown control output | not yet run on this netlist | did not compile at bafa205; passes at d5b9dec (`make xcheck`) | the same |
| Power, workload | | not measured, as above | 84.67 mW at TT (estimate: typical-only SRAM views) | 84.15 mW |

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
- `doc/integration.rst`: integration notes for the slice (views, pins, clocks, port budgets, resets, scan, power, keep-outs)
- `views/`: the LEF abstract and the Liberty timing abstract at SS, TT and FF, written by `make views` (`mk/views.mk`) from the final layout; the committed files are those of the bafa205 layout, and `make check-abstract` compares them with flat timing (`runs/abstract_check.rst`)
- `runs/`: the table of runs and a record of each run that decided something
