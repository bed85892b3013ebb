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
GDS and DEF of the signed-off layout of 22ff95c (`runs/eco_rounds.rst`): the
SRAM banks and pointer queues, the egress fences, the cell density, the pins
by edge and the M8 and M9 straps.

The RTL of the current head is not signed off yet. The pick by head age and
the credit-flag mend (commit 72e49cc) changed the RTL after the sign-off of
22ff95c, so that layout no longer matches it. A clean checkout of a33950c
ran the flow from an empty build folder (moved to 8538928, which gives the
ECO router 14 threads, before the ECO rounds): detailed route ended with
0 markers, setup +28.1 ps at SS and hold +14.8 ps at FF after its hold
repair, and 52,048 placed cells. It was stopped in its first ECO round, so
this layout has no views and no sign-off (`runs/bank_pick_age_layout.rst`).
The views in `views/` are still those of 22ff95c.

Each bank serves first the link whose queue head holds the oldest reply,
counted in epochs of four stored replies, so that links that fell behind by
different amounts merge again under any masks (`doc/plan.rst`, Pipeline;
`runs/bank_pick_age.rst`). The hand-off constraints come in one file per
mode and corner, each with that corner's mean clock arrival
(`doc/integration.rst`, Hand-off views).

The ECO rounds swap the weak drivers of the nets near the slew limit for
their SLVT twins, cut the crossbar nets over 95% of the limit with
repeaters no more than 35 um apart, buffer the outputs whose wire takes
more than 11 ps at FF, repair hold with a 3 ps margin and the reset pins'
test-mode hold with 2 ps, and route the changed nets again. The second round
repairs what the first left on its own extraction, and the third what the
second left.

The RTL was frozen at commit e03ce0a. The changes after the freeze and their
reasons are listed in `doc/plan.rst` (RTL freeze).

## Targets and results

Figures of the run of a33950c as far as it has gone
(`runs/bank_pick_age_layout.rst`), of the testbench on the current RTL (the bench runs of CI at a33950c),
and of the signed-off layout of 22ff95c (`runs/eco_rounds.rst`,
`runs/signoff.csv`), whose RTL predates the pick by head age. Earlier
layouts are in `runs/runs.rst`.

| Target | Limit | RTL and layout of the current head | Signed-off layout, 22ff95c |
|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.0000 (`test=workload`, RTL) | 1.000 |
| Throughput after unequal link pauses | 1.0 beat per cycle | 1.0000 in each of ten 4,000-cycle windows under uniform, six-to-eight and all-eight masks (`test=merge`, RTL); dips to 0.977 in trial runs with long pauses under dense masks (`runs/bank_pick_age.rst`) | not measured under partial masks |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`test=workload`, RTL) | 5 cycles |
| Setup at SS with 5% OCV, func | 0 ps | +28.1 ps after detailed route (flow's own timing, before ECO) | +15.7 ps; outputs +11.0 ps |
| Hold at SS, TT and FF | 0 ps | +14.8 ps at FF after detailed route (flow's own timing) | +4.95 / +5.78 / +3.12 ps |
| Slew | 320 ps | 11 misses at global route, before ECO | 0 pins over; worst 304.6 ps |
| DRC, LVS, routing | clean | router 0 markers after detailed route | pass (258 rules); 0 markers |
| Placed instances | about 48,000 (within 10%) | 52,048 after detailed route, before ECO | 52,198 (+8.7%) |
| Port registers' clock skew, IR drop, power, abstract | see `runs/eco_rounds.rst` | not measured yet | 43.1 ps; VDD 1.890%, VSS 1.589%; 85.06 mW; within 2.38 ps |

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
| `make own-checks` | the project's own checks: approved cells and SLVT share, floorplan and scan targets, placed size, scan shift simulation, four-state simulation, the timing abstract against flat timing, each with its bad-input run |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

## Documents

- `doc/plan.rst`: the specification's structure, pipeline, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/floorplan.rst`: floorplan, pins, power grid and their derivation
- `doc/design_review.rst`: review findings with their fixes and tests
- `doc/model_check.rst`: the protocol model check
- `doc/verification.rst`: testbench runs, coverage, mutants and the project checks
- `doc/integration.rst`: integration notes for the slice (views, pins, clocks, port budgets, resets, scan, power, keep-outs)
- `views/`: the LEF abstract and the Liberty timing abstract at SS, TT and FF, written by `make views` (`mk/views.mk`) from the final layout; the committed files are those of the signed-off layout of 22ff95c, and `make check-abstract` compares the built ones with flat timing (`runs/abstract_check.rst`)
- `runs/`: the table of runs and a record of each run that decided something
