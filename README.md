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
GDS and DEF of the signed-off layout (`runs/eco_rounds.rst`): the SRAM
banks and pointer queues, the egress fences, the cell density, the pins by
edge and the M8 and M9 straps.

The design is signed off: `make signoff` of commit 22ff95c gives SIGNOFF
PASS for `mfe` with 29 checks passed, in both modes at every corner, and the
project's own checks pass (`runs/eco_rounds.rst`, `runs/signoff.csv`).
`signoff/pending` is empty. The run was made in clean checkouts of the
project with one build folder: a checkout of f5af5f8 from an empty build
folder ran synthesis to the detailed route (0 markers; its make was stopped
while the router ran and started again at fa365e9 once it had ended); a
copy of that build folder in a clean checkout of 2c85521 then ran, at
cf5f9e2, the three ECO rounds, the final stage and the views, and at
22ff95c, which commits those views and the empty pending list,
`make signoff`, which kept every stage by its input content and ran the
sign-off and the own checks. Later commits change only records and
documents. No single `make signoff` from an empty build folder has been
run on the head; it takes about three hours here.

The ECO rounds swap the weak drivers of the nets near the slew limit for
their SLVT twins, cut the crossbar nets over 95% of the limit with
repeaters no more than 35 um apart, buffer the eight outputs whose wire
takes more than 11 ps at FF, repair hold with a 3 ps margin and the reset
pins' test-mode hold with 2 ps, and route the changed nets again; the
second round repairs what the first left on its own extraction, and the
third found nothing to repair.

The RTL is frozen at commit e03ce0a. Commits d5b9dec, 0580d0a and f0d21f3
changed it after the freeze, for a failing test, for the reset timing to
the egress outputs, and for the reset crossing (see `doc/plan.rst`).

## Release 1.0

Release 1.0 hands over the layout of the clean-checkout run of commit
43385c2 after its ECO round. It is not signed off. Its views are those of
commit 3f6f32f, and `signoff run --release` on that build gives SIGNOFF
FAIL, on slew alone (`runs/signoff_release.rst`). The views committed now
(`views/`) are those of the signed-off layout of 22ff95c.

Closed: routing and LVS (no marker, no short), setup and hold at every
corner in both modes, output budgets, port-register skew (42.4 ps against
46.85), static drop (VDD 1.890%, VSS 1.587%), equivalence with the
synthesized netlist and with the RTL, gate-level simulation, the reset and
handshake crossings, coverage, mutants, the die-area goal, and the project's
own checks (approved cells, SLVT share, floorplan and scan targets, placed
size, scan shift, four-state simulation, and the timing abstract at SS and
TT).

Open:

- Slew on the crossbar: 88 pins over 320 ps at SS (worst `u_xbar.g2784/B`,
  660 ps), 57 at TT and 60 at FF, in both modes. The global route's
  estimate misses the routed slew of the long select and data nets by more
  than its 20% margin, and three repairs (that margin, a second repair at
  the end of global route, the ECO round's repair on the extracted wires)
  have not closed it. The buffering of these nets is not yet planned by the
  data flow.
- Timing abstract at FF: `make check-abstract` passes at SS and TT and
  fails at FF on 7 clock-to-output arcs of `eg_data[537]`, `[539]`, `[543]`
  and `[544]`, where the abstract is 2.6 to 2.96 ps earlier than flat
  timing (bound 2 ps or 1%). Those outputs leave their inverters 30 to 33 um
  from the pin, and the abstract lumps that wire into the pin's capacitance.

## Targets and results

The signed-off layout's figures (`make signoff` of 22ff95c,
`runs/eco_rounds.rst`, `runs/signoff.csv`) where they differ from the first
column of the table of earlier layouts below:

| Target | Limit | Signed-off layout, 22ff95c |
|---|---|---|
| Setup at SS with 5% OCV, func | 0 ps | +15.7 ps; outputs +11.0 ps (`eg_valid[2]`) |
| Hold at SS, TT and FF | 0 ps | +4.95 ps (SS, `in_data[232]`), +5.78 ps (TT), +3.12 ps (FF), the same in shift mode; removal in shift +11.7 ps (SS) |
| Slew | 320 ps | 0 pins over; worst 304.6 ps at SS (`u_xbar.g10168/A2`), 295.8 ps at TT, 301.7 ps at FF |
| Port registers' clock skew | 46.85 ps | 43.1 ps at SS (`g_link[3].u_queue.read_ptr_q[1]`) |
| Static IR drop per rail | 3% | VDD 1.890%, VSS 1.589% |
| DRC, LVS, routing | clean | pass (258 rules); router 0 markers |
| Placed instances | about 48,000 (within 10%) | 52,198 standard cells (+8.7%) and 12 macros |
| SLVT share | at most 28% | 2.1% (1,103 of 52,210 instances) |
| Timing abstract against flat timing | 2 ps or 1% | passes at SS (2.38 ps), TT (2.34 ps) and FF (2.22 ps) |
| Power, workload | | 85.06 mW at TT (estimate) |

The table below is of the earlier layouts.

The first figure column is the recorded sign-off of the ECO round of 72482b9
(`runs/slew_swaps.rst`, `runs/signoff.csv`): the clean-checkout
`make signoff` run started at commit 65597a1 and moved to 72482b9 (flow)
and 6ce1a38 (views and pending list) before its ECO round, in both modes at
every corner, whose routed database is that of the clean run of 43385c2 bit
for bit. The project's own checks of that run gave the figures below. The second is the sign-off of the same routed layout with
the ECO round of 4ba866b (`runs/signoff_repeaters.rst`), and the third that
of the clean-checkout run of 43385c2 after its own ECO round
(`runs/signoff_closure.rst`). Bench figures come from the sign-off run of
the bench.

| Target | Limit | ECO round of 72482b9 | ECO round of 4ba866b | 43385c2, after its ECO round |
|---|---|---|---|---|
| Sustained ingress throughput | 1.0 beat per cycle | 1.000 (`bench_beats_per_cycle`, `test=workload`) | 1.000 | 1.000 |
| Throughput after unequal link pauses | 1.0 beat per cycle | `test=merge` passes | passes | passes |
| Latency, ingress beat to first egress beat | 8 cycles | 5 cycles (`bench_latency_cycles`) | 5 cycles | 5 cycles |
| Setup at SS with 5% OCV, func | 0 ps | +13.5 ps; outputs +13.3 ps (`eg_valid[2]`) | +3.9 ps; outputs +7.2 ps | +4.3 ps; outputs +9.2 ps |
| Hold at SS, TT and FF | 0 ps | func +0.4 ps (SS, `in_data[2]`), +4.9 ps (TT), +3.4 ps (FF); shift +0.09, +1.4, +3.4 ps | +0.6 ps (SS), +1.9 ps (TT), +3.4 ps (FF) | +2.8 ps (SS), +5.6 ps (TT), +3.1 ps (FF) |
| Slew | 320 ps | 2 pins over at SS (320.2 ps, `u_xbar.g4346/B`); TT and FF pass (313.8 and 317.5 ps) | 47 at SS (worst 415 ps), 14 at TT, 22 at FF | 88 at SS (worst 660 ps), 57 at TT, 60 at FF |
| Port registers' clock skew | 46.85 ps | 43.1 ps at SS (`g_link[3].u_queue.read_ptr_q[1]`) | 43.1 ps | 42.4 ps |
| Static IR drop per rail | 3% | VDD 1.890%, VSS 1.589% | VDD 1.890%, VSS 1.588% | VDD 1.890%, VSS 1.587% |
| Ports with a buffer | every port | pass | pass | pass |
| DRC | clean | pass (258 rules); router 0 markers | pass; router 0 markers | pass; router 0 markers |
| LVS, routing | clean | pass | pass | pass |
| RTL equivalence | every register | pass | pass | pass |
| Reset and handshake crossings | listed schemes | pass | pass | pass |
| Approved cells only | no other cell | check-cells passes on the final netlist | passes | passes |
| SLVT share | at most 28% | 2.1% (1,086 of 52,074 instances) | 0.8% | 0.9% |
| Utilization at the floorplan, aspect | 46%, 1.6:1 | 1.600 on the frozen 214.27 x 135.54 um die (29,042 um2, goal at most 29,100) | the same | the same |
| Placed instances | about 48,000 (within 10%) | 52,062 standard cells (+8.5%) and 12 macros | 52,131 | 52,102 |
| Scan chains | 15 on `clk`, 1 on `ring_clk` | 16 chains, 8,301 flops; shift simulation passes on the final netlist (9,987 bits) | passes | passes |
| Four-state simulation | no unknown control output | passes (`make xcheck`, 437 edges) | passes | passes |
| Timing abstract against flat timing | 2 ps or 1% | SS 3.81 ps and TT 3.38 ps pass; FF fails on the same 7 `eg_data` arcs (3.00 ps) | SS 3.78 ps and TT 3.21 ps pass; FF fails on 7 `eg_data` arcs (2.98 ps) | the same 7 arcs (2.96 ps) |
| Power, workload | | 85.01 mW at TT (estimate: typical-only SRAM views and stated macro power) | 84.98 mW | 84.97 mW |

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
