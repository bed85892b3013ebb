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

The picture is the final GDS of the clean-checkout run of commit bafa205 (`runs/signoff_fences.rst`), M3 to M7 and the cell outlines.

The design is not signed off. `make signoff` from a clean checkout of
commit bafa205 ran every stage to GDS and the whole sign-off in both modes
at every corner: SIGNOFF FAIL, with 21 checks passed
(`runs/signoff_fences.rst`). Its detailed route left one short to VDD, and
its ECO round repaired hold but its router stalled after a restart, so
setup and slew got worse. A sign-off of the same routed layout without the
ECO round (`make signoff ECO=0`) is given beside it. Every miss stands in
`signoff/pending` with its figure, and `runs/signoff.csv` is the clean
run's record (written by `signoff run --record`). The design is signed off
only when one `make signoff` run from a clean checkout gives SIGNOFF PASS
and the project's own checks pass.

The RTL is frozen at commit e03ce0a; commit d5b9dec changed it after the
freeze for a failing test (see `doc/plan.rst`), and no layout of d5b9dec
has been built yet.

## Targets and results

The first figure column is the clean-checkout `make signoff` of commit
bafa205, after its ECO round; the second is the sign-off of the same routed
layout before the ECO round (`make signoff ECO=0` on that run's routed
database), both in `runs/signoff_fences.rst`, with the project's own checks
on each final netlist. The last column is the first routed layout (commit
aa07f83, `runs/signoff.rst`). Bench figures come from the sign-off run of
the bench.

| Target | Limit | bafa205, clean run, after the ECO round | bafa205, routed, before the ECO round | First layout, aa07f83 |
|---|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.000 (`bench_beats_per_cycle`, `test=workload`) | 1.000 | 1.000 |
| Throughput after unequal link pauses | 1.0 beat per cycle | `test=merge` passes in the bench check | passes | 1.000 (`test=merge`) |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`bench_latency_cycles`) | 5 cycles | 5 cycles |
| Setup at SS with 5% OCV, func | 0 ps | -45.5 ps on 49 endpoints (allocation loop); outputs pass | -9.4 ps on 15 endpoints; `eg_valid[1]` -12.5 ps | -28.9 ps on 67 endpoints; `in_ready` -2.7 ps |
| Hold at SS, TT and FF | 0 ps | -0.37 ps at SS on 1 endpoint (`in_valid`); TT, FF pass | -14.5 ps (SS), -15.6 ps (TT), -21.7 ps (FF, 123 endpoints) | -34.8 ps (SS), -52.8 ps (FF) |
| Slew | 320 ps | 1,010 pins over at SS, worst 1.01 ns (crossbar) | 1,688 pins over at SS, worst 567 ps | 925 pins over at SS |
| Port registers' clock skew | 46.85 ps | 24.5 ps from the mean at SS (pass) | 22.1 ps (pass) | 78.4 ps |
| Static IR drop per rail | 3% | VDD 1.890%, VSS 1.469% (pass) | VDD 1.889%, VSS 1.464% | VDD 10.06%, VSS 6.13% |
| Ports with a buffer | every port | every input; 16 outputs driven by logic (`in_ready`, 15 `scan_out`) | the same | 170 inputs without |
| DRC | clean | sign-off drc passed (258 rules, 62 of 308 windows); the ECO router's own report kept 17,147 markers | passed | clean |
| LVS, routing | clean | 1 short, VDD to `_04087_` on M3 | the same short | clean |
| RTL equivalence | every register | 8,350 of 8,352 proved, 2 on random cycles (pass) | pass | 1,787 registers differed |
| Approved cells only | no other cell | check-cells passed on the final netlist | passed | passed |
| SLVT share | at most 28% | 1.2% (607 of 50,607 instances) | 0.5% | 0.5% |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 45.92%, 1.600 (214.27 x 135.54 um die) | the same | 46%, 1.6:1 |
| Placed instances | about 48,000 (within 10%) | 50,595 standard cells (+5.4%) and 12 macros | 49,881 (+3.9%) | 54,199 (+12.9%) |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 16 chains, 8,301 flops; shift simulation passes on the final netlist | 16 chains, 8,301 flops; shift simulation passes | passed |
| Four-state simulation | no unknown control output | did not compile at bafa205; passes at d5b9dec (`make xcheck`) | the same | not recorded |
| Power, workload | | 84.67 mW at TT (estimate: typical-only SRAM views) | 84.15 mW | 87.0 mW |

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
